Protocol models
===============

Two Murphi models check the bank's protocol ahead of its RTL. The message
model covers what one bank exchanges with the requester, the mesh stop and
the memory side, including a reset of the slice alone and a guide write.
The pipeline model covers the bank from L0 to L2, cycle by cycle, with its
tables, its bypasses, the tag write buffer, two-pass writes and replays.
Both live in ``model/murphi/`` and are checked with rumur, from the Debian
package of that name.

``model/murphi/run.sh [folder]`` generates each verifier, compiles it with
``cc -O2 -mcx16``, runs it with two threads and a limit of 300 s, and prints
one line per model. The folder defaults to ``build/murphi``. The script
exits non-zero if rumur or the compiler fails, if a model reports an error
or an unreached cover, or if a run does not finish in time. It is not part
of CI.

Message model
-------------

``llc_messages.m`` holds one set of two ways in one bank, a requester with
two transaction ids, the mesh stop, and a memory side that answers every
READ with a FILL. Requests are READ, full and partial WRITE, and a
CFG_WRITE of the guide of domain 0, to any of its four values. The requester
keeps at most one request per line and domain. Every transfer needs a credit
of its class, and the slice reserves its memory-side and response entries
for the most a lookup can need before it takes the lookup. The memory side
takes one beat at a time, holds at most one READ (so ``mem_ready`` falls
while it holds one), answers it whenever it holds a fill credit, and takes
WRITE_PARTIAL as two beats. The mesh stop takes a response at once and
returns its credit with it. A reset may come between any two steps. It
clears the slice's queues, tags and guides, the request and fill credits
are back with the requester and the memory side at once, and the mesh stop
gives its response credit again after the reset.

=====================  =====  =============================================
item                   size   note
=====================  =====  =============================================
transaction ids        2      scalarset
lines                  2      tags of the one set, scalarset
ways                   2      reset guides: way 0 for domain 0, way 1 for 1
request entries        1      the second id waits for the credit
fill entries           1
memory-side entries    2      a WRITEBACK and its READ, or both beats
READs at memory        1
response entries       1
response credits       1
epoch                  3      stands in for the 4-bit epoch
resets per READ        2      the memory side answers within 2 resets
=====================  =====  =============================================

Data is kept as versions rather than values. Each copy of a line (in a
way, a queued WRITEBACK, memory, a READ at memory and its FILL) records
whether it is the latest version, whether its words are really corrupt, and
whether its check bits or header mark it uncorrectable. A full WRITE makes
the other copies out of date. The merge of a partial WRITE is not modelled:
a partial hit keeps the cached copy current, and a partial miss keeps memory
current once its mask beat has arrived. Memory starts with one line of
domain 0 held as poisoned, so every poison path is taken without an
injection step. Epochs are stored relative to the slice's own, which is
always 0, and a reset steps every epoch in flight back by one. A READ held
across a reset counts as out of date.

===================================================  =========================================
property                                             how it is checked
===================================================  =========================================
one copy of a line per domain                        invariant over valid and pending ways
pending way never chosen as victim                   assertion in the victim choice
pending way has its READ in flight                   invariant (catches a leaked pending way)
line outside its guide only in a stale set           invariant
cached line is the latest version                    invariant
READ returns the latest version or the poison flag   assertion when DATA reaches the requester
memory is current when a READ reaches it             assertion, so writes of a line leave first
WRITE_PARTIAL beats stay together                    assertions at the memory side
no FILL from before a reset is accepted              assertion with a ghost count of resets
every response has a request of its kind             assertions at the requester
credits match free entries                           invariant
no deadlock                                          invariant, below
===================================================  =========================================

A deadlock is a state that is not drained in which no rule that moves
traffic is enabled, leaving out new requests and resets. The invariant
names every such rule by its guard, and the same guard functions are used
by the rules. None of these rules can fire for ever without a new request,
so the slice then drains. Murphi's deadlock check (rumur's default, a state
whose only successor is itself) is kept on as well. We tried rumur's
``liveness`` property first. On a reduced model of 7.4 million states its
proof took 240 s after an exploration of 93 s, so it was dropped.

Pipeline model
--------------

``llc_pipeline.m`` has one rule per ``clk`` cycle and runs L2, then L1,
then L0 on the state at the start of the cycle. Requests arrive in the
entries, FILLs arrive for the READs that reserved a way, a guide write may
come while no request is in the bank, and one tag fault may be armed at any
time. The storage is modelled as the hardware holds it: the tag macro with a
check state per entry, the tag write buffer, the set-state flops with the
last-write register, and the data array as far as it holds a dirty line
that nothing else holds. Beside it, a reference of the tags, ages and
update flag is updated in program order, at the moment each L2 result is
decided, and every operation in L2 is compared against it.

L0 issues in the order that the implementation plan gives (Bank pipeline):
a fill, then a writeback read of a stale set, then a replay or second pass,
then a drain of the tag write buffer, then a new request, the last only
with the buffer empty. A request issues only with a free memory-side entry.
A tag writer issues only if the buffer has room for its own row and those
of the writers in L1 and L2. L1 takes the macro row with the buffer and the
L2 write of the same cycle bypassed, and the set row from the flops. L2
takes the buffer again and the last-write register if the set matches. A replay drops what is in L1
and L0 and issues it again behind the replayed operation. A partial WRITE
hit and a full WRITE miss with a dirty victim mark the way pending in their
first pass and write it in a second pass. The second pass issues in the
fifth cycle after its first pass was in L2, once L5 has merged the line
with 4 lanes (``MERGE_CYCLES`` = 4). A stale set is cleaned by the first
lookup that finds its flag clear, with one writeback read per dirty stale
way, and the lookup and those behind it are replayed when the reads are
done.

================================  =====  ====================================
item                              size   note
================================  =====  ====================================
sets                              1
ways                              2      reset guides as in the message model
tags                              2      scalarset
domains                           2
request entries                   2
fill entries                      1
reserved READs at memory          2
tag write buffer                  3      rows
revisions                         2      A0 and B0, one start state each
guide writes                      1      domain 0 moves from way 0 to way 1
tag faults                        1      single or double, in the next drain
================================  =====  ====================================

===========================================  =========================================
property                                     how it is checked
===========================================  =========================================
L2 sees every earlier write                  tags, ages and flag equal the reference
pending way not taken by a victim choice     assertion against the reference
pending way has its owner                    invariant over READs, FILLs, second passes
replays terminate                            an operation meets a tag error at most once
ages are a permutation                       invariant on the reference and the flops
one copy of a line per domain                invariant
line outside its guide only in a stale set   invariant
dirty line held by the data array            invariant
no dirty line overwritten before writeback   assertion on every data write
tag write buffer never overflows             assertion
no deadlock                                  Murphi's deadlock check
===========================================  =========================================

The one fault per run makes the replay check exact: a fixed design never
meets the same error twice. Covers check that the cases of interest are
reached, among them a lookup right after a write to its set, a victim
choice that passes over a pending way, a FILL that meets a double error in
another way, a second pass that finds its way lost, and a lookup held for
room in the tag write buffer.

Results
-------

Measured with ``run.sh``, two threads each, while other jobs ran on the machine:

==============  ===========  =============  ======
model           states       rules fired    time
==============  ===========  =============  ======
llc_messages    10,063,077   41,024,223     144 s
llc_pipeline    7,319,640    16,656,134     79 s
==============  ===========  =============  ======

Every cover was reached. The script was also run on a copy of the models
under ``build/`` whose victim choice ignored the pending bit. It printed
``llc_messages: FAIL, Assertion failed: ... pending way chosen as victim``
and exited with 1. With the limit set to 5 s on that copy, both models
printed ``FAIL, not finished within 5 s``.

Each model has switches, all true in the checked version. Setting one to
false brings back a fault, either a case of the design review or one found
with the models, and the run must fail. The table gives the failure and the
states explored up to it.

======================  ========  =============================================  ==========
switch                  model     failure                                        states
======================  ========  =============================================  ==========
FILL_CARRIES_POISON     messages  corrupt line returned without the flag         3,420
WRITE_MISS_TO_MEMORY    messages  memory lacks the latest version                45,612
EPOCH_COUNT = 2         messages  FILL from before a reset accepted              3,034
AGE_ONE_WAY             pipeline  ages are a permutation                         93,946
TAG_ERROR_REWRITE       pipeline  replay found the error again                   424,340
DOUBLE_ERROR_REPLAY     pipeline  pending way has its owner                      143,400
SET_STATE_BYPASS        pipeline  L2 sees stale ages                             3,632
STALE_CLEARS_COPIES     pipeline  L2 sees a stale update flag                    36,282
SECOND_PASS_CHECKS_WAY  pipeline  dirty line overwritten, with MERGE_CYCLES = 5  1,373,375
TAG_BUFFER_STALL        pipeline  buffer overflow, with 2 sets, 1 tag, 2 rows    22,068,985
======================  ========  =============================================  ==========

With ``EPOCH_COUNT`` = 2 and ``RESET_LIMIT`` = 1 the message model passes
(5,526,033 states), so an epoch of n values is safe when the memory side
answers within n - 1 resets. With the 4-bit epoch that is the 15 resets of
the interface specification. The last two faults are not reached at the
checked sizes, where the run fails only on the cover that the switch leaves
unreached.

What the models leave out
-------------------------

* Both models hold one bank, so the top's fill buffer, request FIFO, the
  round robins and the memory-side output FIFO are not modelled.
* The message model has one request entry and one response entry, so two
  requests never wait in the bank together, and CFG_WRITE behind a request
  is not exercised inside the bank. Its memory side answers one READ at a
  time, so FILLs never overtake each other.
* Only domain 0's guide is written in the message model, and the pipeline
  model writes it once. Neither writes the error-injection register, and
  CFG_READ is not modelled.
* The message model treats a lookup as one step, so two-pass writes, tag
  errors and replays are left to the pipeline model. It is checked for
  revision A0 only.
* The pipeline model has one set, so the set compares of the bypasses are
  not checked. Two sets with one tag did not finish (more than 19 million
  states after 500 s on one thread).
* The pipeline model does not give a faulty tag entry a wrong value. It
  marks the entry, so an ungated L2 write after a tag error cannot be shown.
* No data values and no merge are modelled in the pipeline, and L3 to L5,
  the counters, the response and memory-side queues and the 4-lane spacing
  of L0 are left out. A READ frees its entry in L2 even after a double tag
  error, where the bank keeps it for its FILL.
* Unreserved READs and FILLs from before a reset are left to the message
  model.

Decisions
---------

The interface specification and the plan leave these open. The models take
them as follows.

* A reserved victim is written invalid and pending with the requester's
  tag and domain. A partial WRITE hit keeps its way valid and pending until
  its second pass.
* A lookup reserves memory-side and response entries for the most it can
  need before it issues (two memory-side entries, one response entry).
* The stale-set clean reserves memory-side entries in the same way, and its
  writebacks leave before the cleaning request's own messages.
* Every set-state write of L2 (lookup, clean and FILL install) carries the
  update flag. A guide write therefore clears the flag in the L2 register
  and in the last-write register as well as in the flops, as the bank
  microarchitecture note does (Replay).
* The tag write buffer holds 3 rows, and a tag writer issues only if the
  rows in the buffer, the writers in L1 and L2 and its own fit, as in the
  bank microarchitecture note (Entries and queues). The plan states no such
  stall.
* The install of a full WRITE miss with a dirty victim ages the set in the
  first pass.
* A second pass writes only if its way is still pending with its tag and
  domain, as a FILL checks. If a double tag error has taken the way, the
  second pass sends its line, which is complete, to memory as a WRITEBACK
  and then returns ACK. The model only checks that it writes nothing. The
  bank microarchitecture note writes the second pass without this check
  (Operations), which case 11 below shows to lose data.
* A tag fault lands in the lowest way that the drained row changes.
* A full WRITE miss with no allocatable way sends a WRITEBACK with
  ``poison`` = 0, since the data array is not written.

Counterexamples as testbench cases
----------------------------------

Each case below is the shortest trace that the model gave, written as
stimulus at the ports and the outcome expected from the fixed design.
Unless stated, domain 0's guide is way 0 and domain 1's is way 1 (0x01 and
0x02), and every request goes to one set of one bank.

1. Poison in the FILL header (R2-1). The memory model holds line X of
   domain 0 as poisoned. Domain 0 READs X. Expected: memory READ of X,
   FILL with ``poison`` = 1, DATA with ``uncorrectable`` = 1, and a second
   READ of X hits and is flagged again.
2. Full WRITE miss with no way (R2-2). Domain 0 READs Y and the memory
   model holds back its FILL, so domain 0's only way is pending. Domain 0
   then writes X with all byte enables. Expected: WRITEBACK of X with the
   written line, then ACK. A READ of X then sends a memory READ with
   ``reserved`` = 0 and returns the written line.
3. Epoch across two resets (R2-4). Domain 0 READs X, and the memory model
   takes the READ and holds it. Two resets follow, then the memory model
   sends the FILL with the READ's epoch. Expected: no response and the fill
   credit returned. The same with the FILL held across 15 resets.
4. Pending bit cleared by a FILL outside the guide (DR-6). Domain 0 READs
   Y (way 0 reserved), then a CFG_WRITE sets domain 0's guide to 0. The
   FILL of Y returns DATA without an install. After the guide is set back,
   a miss of domain 0 must send its READ with ``reserved`` = 1 and way 0.
   The model found this with the pending bit left set on such a FILL.
5. Fills do not wait for the memory side (DR-1). Domain 0 READs Y, the
   memory model takes it, and a reset follows. Domain 0 READs Y and X
   again, with ``mem_ready`` low while the memory model holds the new READ
   of Y, and the old FILL of Y is sent meanwhile. Expected: the old FILL is
   dropped with its credit returned, and both READs are answered once
   ``mem_ready`` rises. The model found a deadlock with fills held for
   memory-side room.
6. One way aged per lookup (R2-3). Domain 0 writes X and domain 1 writes
   X, both with all byte enables, and domain 0 READs X, which hits beside
   the match of domain 1. A CFG_WRITE then gives domain 0 ways 0 and 1, and
   domain 0 READs Z. Expected in both revisions: Z's victim is way 1, so
   domain 1's X is written back, and domain 0's X still hits.
7. Set-state bypass. Domain 1 writes X with all byte enables and domain 0
   READs X in the next cycle, in revision A0, followed by a miss whose
   victim depends on the ages. Expected: the victim that the reference
   model names.
8. Tag error rewrite (DR-4). With a tag single fault armed, domain 0 READs
   X (its reservation takes the fault), then READs Y. Expected: Y's lookup
   corrects the row, replays once, and Y is answered.
9. Double tag error beside a FILL (R2-5). With a tag double fault armed,
   domain 0 READs X (way 0 reserved, its row takes the fault) and domain 1
   READs X (way 1 reserved). The memory model returns domain 1's FILL
   first. Expected: that FILL replays and installs in way 1, its DATA is
   flagged uncorrectable, a later READ of X by domain 1 hits, and domain
   0's FILL returns DATA without an install.
10. Guide write while a FILL is in the pipeline. Domain 1 READs X (way 1
    reserved), domain 0 writes X with all byte enables (way 0, dirty),
    then domain 1's FILL and a CFG_WRITE that moves domain 0 to way 1 are
    sent back to back. Expected: after the ACK, the first request of
    domain 0 to the set writes X back from way 0 before its own response.
    The model found the set left marked clean when the FILL wrote back the
    flag it had read before the guide write.
11. Second pass after its way is lost. Domain 0 writes A, then B, both
    with all byte enables. B's first pass writes A back and reserves way 0,
    and that row takes an injected double tag error. Domain 0 writes A again
    while FILLs of other READs hold B's second pass back, and finds the
    error. Expected: the ACK of that write is flagged uncorrectable, A is
    installed in way 0 and kept, B goes to memory as a WRITEBACK, and READs
    of A and B return the lines last written. The model found A overwritten
    without a flag when the second pass issued in the sixth cycle after its
    first pass and wrote its way unchecked.
12. Room in the tag write buffer. Domain 0 writes X with all byte enables
    in set S and then a partial WRITE of X, domain 0 and domain 1 READ Y in
    set T, and a tag single fault lands in the partial write's first pass,
    so its second pass replays while the two FILLs of Y return back to
    back. Expected: every request is answered, and a READ of Y by each
    domain then hits. The model overflowed a 2-row buffer here without the
    stall.
