Bank microarchitecture
======================

The bank ``llc_bank`` is a six-stage pipeline, L0 to L5, around its 13
macros. Every transaction sits in an input entry until it is finished for
good, and every pass through the pipeline is issued from an entry, so a
replay needs no state other than the entry itself. The pipeline never
stalls. Space in the response and memory-side queues and in the tag write
buffer is reserved before an operation leaves L0, and an operation that
cannot be finished in L2 is replayed rather than held. The RTL is in
``rtl/bank/``, one unit per file.

Pipeline
--------

=====  ===================  ======================================================
stage  unit                 work
=====  ===================  ======================================================
L0     ``llc_bank_issue``   choice of one operation or one tag drain, tag, counter
                            and set-state read addresses, queue space reserved
L1     ``tag_array``,       tag rows from the macros with the write buffer
       ``set_state``,       bypassed in, tag compare and SEC-DED check of all 8
       ``counters``         entries, set row from the flops, age order, counters
L2     ``llc_bank_lookup``  hit, victim, age update, tag, set-state and counter
                            writes, data macro address, queue allocation, replay
L3     ``data_array``       data and check macros read out and registered
L4     ``decode``           SEC-DED decode in ``ECC_LANES`` lanes
L5     queues               response queue or output register, memory-side line,
                            merge of a partial write into its entry
=====  ===================  ======================================================

A READ hit that meets no contention moves as follows, counted in edges after
the edge at which the hub samples ``req_valid``:

====  ===============================================================
edge  register loaded
====  ===============================================================
2     request entry, from the broadcast bus
3     tag macros and L1 operation register (L0 issue in the same cycle)
4     L2 registers (tag row, compare, check, ages, counters)
5     data and check macros, ``rsp_notice``
6     L3 line and check registers
7     L5 line register after decode
8     bank output register, from the grant registered at edge 7
9     hub response register
====  ===============================================================

With fewer than 8 lanes the decode takes two beats, the notice moves to the
end of L3, and the hit takes 10 cycles. L0 then keeps every operation two
cycles from the one before it, so the L3 registers hold through the second
beat. This is wider than the rule of DR-8 in the design review, which spaces
only operations that may read the data array. Every operation passes L3 to
L5 with its response, so spacing them all keeps the control path single.

Entries and queues
------------------

=========================  =====  ===========================================
storage                    depth  reason
=========================  =====  ===========================================
request entries            4      the request credits of the interface
fill entries               2      the fill credits of the interface
tag write buffer           3      L1 and L2 may each hold a tag writer, plus
                                  the one being issued
response queue             6      L1 to L5 hold five responses in flight, so
                                  a READ hit stream issues every cycle
memory-side header slots   8      two per lookup in L0, L1 and L2, plus room
memory-side line slots     3      one per lookup in L0, L1 and L2
stale-set sequencer        1 set  requests are held while it runs
=========================  =====  ===========================================

A request entry holds the header fields, the line, the byte enables, a
poison bit per word for a merged line, and the flags of its response. It is
freed in the L2 of its last pass, or, for a READ that found a double tag
error and then missed, when its FILL arrives. A fill entry is freed in its
L2 and its line is taken into L3 at the following edge, which is before the
hub can refill the entry.

The request bus reaches the entries without a register, as the interface
specifies, and the bank's share of the cycle behind the pins is about 377 ps
at SS. The entries therefore keep the bus to shallow logic:

* A free entry loads the bus in every cycle, through gates of eight flops
  each that its registered valid bit opens, so no bus signal reaches a gate
  enable. The entry allocated is the lowest one whose valid bit is clear,
  and the cycle that allocates it, with ``req_valid`` set and an opcode of
  the entry's class, sets its valid bit and so keeps the request.
* The opcode classes are taken from single bits of the encoding. The
  request class (READ, WRITE, CFG_READ) is ``~(op[1] | op[2] & op[0])``.
* Each line byte takes the merge line when its entry is being merged and
  the bus otherwise. The select is the registered L5 merge, not the
  allocation, because an entry under merge is valid and cannot be allocated
  in the same cycle.
* A dropped packet and a FILL that frees a waiting entry never meet, so the
  bus adds at most one request credit. That bit selects between two counts
  of owed credits that are formed before the bus arrives.

The FILL's id and domain compare against the waiting entries stays on the
bus. It ends in a few flops and in the credit select above.

L0 picks one class of candidate, in order of priority:

1. the older waiting fill;
2. the sequencer's next writeback read while a stale set is being cleaned,
   otherwise the oldest request waiting for a replay or a second pass;
3. the oldest new request, only with the write buffer empty.

The picked class then issues if its space is free. Otherwise nothing
issues, and the cycle drains a tag row if the buffer holds one. The class
is picked from the candidates alone, so the read address of the tag macros
does not wait for the space checks. Fills need no memory-side space and come
first, so they never wait behind a request or for the memory side.

A lookup reserves two header slots and one line slot, a writeback read one
of each, and every operation that can respond one response slot. The check
at L0 counts what is queued and what is in L1 to L5 as if no grant were to
arrive, so L2 and L5 never find a queue full. A tag writer (lookup, second
pass or fill) issues only if the rows in the buffer, the writers in L1 and
L2 and itself fit in the three rows of the buffer.

Tag array
---------

Each macro row holds four ways of one set. Macro 0 holds ways 0 to 3 and
macro 1 ways 4 to 7, so both macros are read together at the set address.
The entry of way w lies at bits 36(w mod 4) to 36(w mod 4)+35, and bits 144
to 255 of each row are written zero.

=========  =========  ==========================================
bits       field      use
=========  =========  ==========================================
[0]        pending    a fill or a second pass is due
[1]        secure     owning domain
[2]        dirty
[3]        valid
[28:4]     tag        address bits [39:15]
[35:29]    check      Hsiao SEC-DED over bits [28:0]
=========  =========  ==========================================

A reserved victim is written invalid and pending with the new tag and
domain. A partial WRITE hit keeps its way valid and sets pending until its
second pass. A FILL matches a way that is pending with its own tag and
domain.

All tag writes go through the write buffer as whole 8-way rows and are
written to both macros in a drain cycle. The buffer keeps its newest row in
entry 0. A push shifts all three entries up by one, a drain writes entry
``count - 1``, and the L1 bypass takes the lowest entry that matches. The
row is formed in L2 from precomputed variants per way, and the check bits of
a changed flag are the old check bits with that bit's code column added, so
no encoder sits behind the late way selects. A corrected row is encoded from the corrected data,
and an entry with two errors is written as zero, which is a code word.

Bypasses
--------

Every L2 result state is kept for one cycle in the last-write register of
the lookup: the 8 written tag entries, ages, age order, update flag and
counters. An operation that follows another of the same set by one cycle
takes that state at the start of L2, selected by a flag that L0 computes
from the two set addresses. Older writes are seen as follows:

* set-state flops are written at the end of L2 and read in L1, so an
  operation two cycles behind reads them directly;
* tag writes still in the buffer are taken in L1, newest first;
* a counter write lands at the edge at which an operation two cycles behind
  takes its read, and the counter file returns the old row, so L1 takes the
  last-write counters in that case.

For a way that the operation ahead changed, the compare, check and
correction results of L1 are replaced: the tag match becomes the match of
the two operations' tags, since every new tag written is the writer's own,
and the error flags become those of an injected fault.

Set-state loop
--------------

The loop runs from the L2 registers through the compare, the hit and victim
choice, and the age update, into the 1,600 set-state flops and the
last-write register. L1 prepares everything that does not depend on the
operation ahead:

* the 25-bit tag compare of all 8 ways;
* the check flags and corrected data of all 8 entries;
* the 28 age-order bits (way i older than way j);
* the one-hot set select of L1 and L2.

In L2 the victim is the lowest invalid candidate, or the candidate that is
older than every other candidate, both taken directly from the order bits.
Aging way x sets it to 0 and adds one to every way younger than x, found by
AND-OR of the touch vector with the order bits. The new order is the old
one with row x cleared and column x set. The set-state write enable depends
only on the operation kind and the L1 check flags, so the late path ends in
the write data, and the tag check gates the enables and the last-write valid
at the end of the loop.

L2 signals
----------

=========================  =====================================================
signal                     meaning
=========================  =====================================================
``qualified_hit``          valid way with the tag and the requester's domain
``foreign_match``          valid way with the tag and the other domain
``lookup_touch``           way aged by a lookup (revision A0: the hit, else the
                           foreign match)
``touch``                  way aged in the end (lookup, install or FILL install)
``candidate``              guided way of the requester that is not pending
``victim``                 lowest invalid candidate, else the oldest candidate
``stale``                  lookup of a set whose update flag is clear
``stale_way``              valid way outside the guide of its line's domain
``error``, ``double``      entry check flags, after the bypass
``replay``                 tag error on a checked operation, or ``stale``
``fill_match``             reserved FILL whose way is pending with its tag and
                           domain
``fill_install``           ``fill_match`` with the way in the domain's guide
``select_*``               one-hot way of each kind of tag write
=========================  =====================================================

Revision B0 changes the one line that forms ``lookup_touch`` to
``qualified_hit`` alone.

Operations
----------

Every pass ends in L2 in one of four ways: done, replay, second pass due, or
merge due. The outcomes are:

===========================  ==============================================
lookup result                L2 action
===========================  ==============================================
READ hit                     data read, DATA response
READ miss, victim            victim reserved, WRITEBACK first if dirty, READ
READ miss, no victim         READ with ``reserved`` = 0
WRITE full hit               data written, dirty set, counter, ACK
WRITE full miss, clean       data written to the victim, valid and dirty,
victim                       counter, ACK
WRITE full miss, dirty       victim read for its WRITEBACK and reserved,
victim                       second pass due
WRITE full miss, no victim   WRITEBACK of the request's line, ACK
WRITE partial hit            data read, way pending, merge due
WRITE partial miss           WRITE_PARTIAL in two slots, ACK
second pass, way held        data written to its way, valid and dirty,
                             counter, ACK with the merge flags
second pass, way lost        WRITEBACK of the entry's line, ACK with the
                             merge flags
FILL                         see the interface specification, DATA response
CFG_READ                     counter byte, CFG_DATA response
===========================  ==============================================

The install of a full WRITE miss ages its way in the first pass, when the
victim is chosen. A FILL ages its set only when it installs.

A second pass holds its way if the way is still pending with the request's
tag and domain, which is the check that a FILL makes. A double tag error
between the passes invalidates the way, and another request can then
allocate it, so a second pass that writes without the check can overwrite a
newer dirty line. A second pass that finds its way lost writes no tag, data
or counter. Its line is complete by then, so it goes to memory as a
WRITEBACK of the request's domain, with ``poison`` set when the merge left a
poisoned word, and the ACK follows.

The check is made in L1 against the tag row and registered into L2. It is
replaced in L2 only when the operation one cycle ahead wrote the same way,
from the last-write register. It feeds the tag, data, counter and
memory-side selects of the second pass and the drop of L1 and L0, but not
the set-state write, which a second pass never makes.

A second pass reserves no memory-side slots at L0, so a lost way is handled
in L2:

* L1 and L0 are dropped, since their reservations did not count the
  WRITEBACK, and they issue again behind it.
* If a header slot and a line slot are free, the WRITEBACK is allocated and
  the second pass is done.
* Otherwise the second pass is replayed. The memory-side queue drains
  without help from the pipeline, so the replay ends once the hub grants.

Reserving the slots at L0 instead would hold back every second pass, and
the lookups behind it, whenever the memory side is nearly full, for a case
that needs a double tag error.

A partial write's first pass decodes the line in L4, and L5 merges the
enabled bytes into the request entry, marks every uncorrectable word that is
not fully enabled as poisoned, and records the flags of the ACK. The second
pass stores poisoned words with ``WORD_CHECK_POISON`` added to their check
bits.

Replay
------

An operation is replayed from L2 when a checked lookup (READ, WRITE, second
pass or FILL) finds a tag error, or when a READ or WRITE finds its set
stale. The operations in L1 and L0 are dropped in the same cycle and their
entries become ready again, so they are issued again behind the replay.
CFG_READ and writeback reads do not check tags and are never replayed.

* Tag error: the corrected row is pushed into the buffer. An entry with two
  errors is invalidated, and the request's entry keeps a flag that marks its
  response uncorrectable. If that request is a READ that misses, its entry
  waits for the FILL with its id and domain, and the FILL's response carries
  the flag.
* Stale set: stale ways are invalidated in one tag write, the update flag is
  set, and the dirty stale ways with their tags and domains are loaded into
  the sequencer. The sequencer issues one writeback read at a time, in way
  order, while request issue is held and fills continue. The request is
  replayed when the sequencer is empty, so its own memory-side messages
  follow the writebacks.

A guide write clears every update flag through ``cfg_stale``, including the
copies in the L2 register and the last-write register, since fills may be in
flight.

Memory side and responses
-------------------------

Memory-side slots are allocated in L2 in lookup order, up to two a cycle,
and a victim's WRITEBACK comes before the lookup's own message. A slot whose
line comes from the data array is completed in L5, with ``poison`` set when
a word is uncorrectable. Notices follow the slot order and are given once a
slot is complete, one a cycle, with ``mem_notice_pair`` on the first beat of
a WRITE_PARTIAL. Its second beat carries the byte mask in the header and
zero data, and a READ beat carries zero data.

The bank leaves the bank field of every line address and the epoch field of
every READ at zero. The hub fills them in as the beat leaves the slice, so
the bank needs neither its own number nor the epoch, and FILLs of an old
epoch are dropped by the hub before they reach a bank.

``rsp_notice`` is given at the end of L2 (L3 with two beats). A registered
grant loads the output register from the head of the response queue, or
straight from the L5 register when the queue is empty.

Storage
-------

ASAP7 has no flip-flop with an enable, and its flip-flops have an inverted
output. A register that holds therefore costs a flop, an inverter and a 2:1
mux on every bit, and wide queues with multi-way read muxes cost about five
cells per stored bit. We hold wide storage by clock gating through
``llc_clock_gate`` and read it through AND-OR selects:

* Every byte of a request entry's line has its own gate. It loads while
  the entry is free, or on a merge when its byte enable is clear, so the
  merge needs no hold mux. Its 2:1 data select is driven by the merge. The
  header fields and byte enables of a request entry, and every fill entry,
  load through ``llc_gated_register`` while the entry is free.
* The L2 line, for the data array and the memory-side slots, and the FILL
  line taken into L3 are selected inside ``llc_bank_entries``, next to the
  line flops, so the AND-OR takes their inverted outputs directly.
* The response queue has a gate per entry and one-hot read and write
  pointers. The output register loads through a gate on the grant, from an
  AND-OR of the head and the L5 register.
* The ages of each set load through the set's own gate, from one write
  value shared by all 64 sets.
* The tag write buffer shifts through a single gate on a push, so no entry
  has an input mux.
* The memory-side header slots and output line, the last-write register of
  the lookup, the L1 to L3 operation registers, the L3 line and check
  registers, the L5 line register and the sequencer's tags each load through
  a gate on their own load condition.

No logic moved between stages. The set-state loop now ends in the shared
clear select and the flop inputs, where each set had two mux levels before.
Its write enable, which depends only on the operation kind and the L1 check
flags, drives the gate enables. The push of the tag buffer, which depends on
the L2 way selects, now drives a gate enable rather than the select of an
input mux, so the timing of that enable must be checked at the gates.

Error injection
---------------

A data fault flips bit 0, or bits 0 and 1, of the chosen word of the next
line written to the data array, after its check bits are formed. A tag fault
flips bit 0 (pending), or bits 0 and 1, of one entry of the next tag row
pushed: the written way, the lowest invalidated way of a stale clean, or the
lowest corrected way of a correction. The fault is applied before the
last-write register and the buffer, so every later lookup sees it. The data
and tag parts of the register disarm separately.

Reset
-----

Every control register has a synchronous reset. After reset the bank writes
zero to all 64 rows of both tag macros and of the counter file and sets the
ages of every set to way order, one row a cycle. ``cfg_ready`` rises 65
cycles after the first edge with ``rst_n`` high, and nothing issues before.
The update flags reset to 1.

Choices where the specification is open
---------------------------------------

* A packet with a reserved opcode or CFG_WRITE that reaches a bank is
  dropped and its request credit returned.
* ``corrected`` on a partial-write ACK reports a corrected word anywhere in
  the line read, also in fully enabled words.
* ``cfg_idle`` is high when every request entry is free. ``cfg_drain``,
  ``test_mode`` and the bank field of ``cfg_inject`` are not used by the
  bank.
* Memory-side messages leave in lookup order. Requests to different lines
  can pass each other through replays, and the memory side then sees them in
  the order of their final lookups.

Size
----

Generic Yosys synthesis (``synth -flatten``, macros and the clock-gate cell
as black boxes) gives 55,201 cells and 15,440 flops with 8 lanes, and
53,976 cells with 4 lanes, before mapping to ASAP7. Each lane costs about
300 generic cells, so the lane count moves the size far less than the line
storage does. The flops are mostly lines:

=============================  ======
storage                        flops
=============================  ======
request entries                 2,600
fill entries                    1,130
set state                       1,600
response queue and output       3,740
memory-side slots and output    2,650
tag buffer, L1 to L2, last      1,860
L3 and L5 line registers        1,150
pipeline control and the rest     710
=============================  ======

The response queue holds 6 entries so that its reservation does not limit a
stream of READ hits to one bank. With 4 entries such a stream issues 4 times
in 6 cycles, and the bank saves 1,064 flops.

The bank's ORFS synthesis (hierarchical, ``-noabc``, LVT, RVT and SLVT
cells) with 4 lanes maps the units as follows, counted with their
submodules. The first column is the first full RTL version and the second
the gated storage above. The bank's own logic lost the line selects that
moved into the entries.

=====================  ============  ============
unit                   first RTL     gated
=====================  ============  ============
entries                      18,642        16,846
response queue               21,669         7,533
memory-side queue            12,448        12,133
set state                    10,075         4,862
tag array                     9,658         7,412
lookup                        6,783         5,841
decode                        5,651         4,401
data array                    5,518         4,758
sequencer                     1,078           654
counters                        427           427
issue                            83            83
bank, own logic               9,791         2,437
total cells                 101,823        67,387
buffers                       9,243         5,439
flops                        15,441        15,444
clock gates                       9           354
=====================  ============  ============

The three extra flops are the wider one-hot pointers of the response queue.
