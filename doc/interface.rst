Interface of the LLC slice
==========================

The slice ``llc_slice`` is one of the 64 slices of a 16 MB last-level cache.
It holds eight banks of 64 sets with 8 ways of 64-byte lines, so 32 KB of data
per slice. Every line carries a secure bit, which names the domain (0 or 1)
that owns it, and a lookup hits only a line of the requester's own domain. The
two domains' copies of one address are independent lines, and the memory side
keeps them apart by the domain bit of its header.

This note gives what is seen at the ports and registers, enough to verify
from. Bit fields are little-endian within each bus. The timing of the clock
and the reset is given in the plan.

Slice ports
-----------

======================  ===  =====  ==============================================
port                    dir  width  function
======================  ===  =====  ==============================================
``clk``                 in   1      core clock, 850 MHz
``scan_clk``            in   1      scan shift clock, 100 MHz, used when ``test_mode`` is 1
``rst_n``               in   1      reset, low active
``test_mode``           in   1      selects ``scan_clk`` and scan access
``scan_en``             in   1      shift enable for every chain
``scan_in``             in   36     one bit per chain of the top level
``scan_out``            out  36     one bit per chain of the top level
``scan_bank_in``        in   448    bank chains, chain c of bank b at bit 56b+c
``scan_bank_out``       out  448    bank chains, as ``scan_bank_in``
``req_valid``           in   1      a request, configuration packet or fill
``req_header``          in   64     request header
``req_data``            in   512    write, fill or configuration data
``req_byte_en``         in   64     byte enables of a WRITE
``req_credit``          out  1      returns one request credit per cycle high
``req_fill_credit``     out  1      returns one fill credit per cycle high
``req_active``          out  1      the slice accepts requests and sends responses
``rsp_valid``           out  1      a response
``rsp_header``          out  32     response header
``rsp_data``            out  512    line or counter value
``rsp_credit``          in   1      returns one response credit per cycle high
``mem_valid``           out  1      a memory-side beat
``mem_header``          out  64     memory-side header (or byte mask, second beat)
``mem_data``            out  512    writeback or partial-write data
``mem_ready``           in   1      the memory side takes the beat
``mem_active``          out  1      the slice may send on the memory side
======================  ===  =====  ==============================================

Each bank partition has 56 scan chains of its own, which run between the
``scan_bank_in`` and ``scan_bank_out`` ports over the bank's far edge, so
that no chain crosses a partition boundary.

Request header
--------------

=========  ======================  ===========================================
bits       field                   use
=========  ======================  ===========================================
[2:0]      opcode                  0 READ, 1 WRITE, 2 FILL, 3 CFG_WRITE, 4 CFG_READ
[3]        domain                  requester's domain, the secure bit of its lines
[37:4]     line address [39:6]     tag [39:15] in [37:13], set [14:9] in [12:7], bank [8:6] in [6:4]
[53:38]    id                      transaction id, returned in the response
[56:54]    way                     FILL: reserved way. CFG_READ: way of the counter
[57]       reserved                FILL: the READ had reserved ``way``
[61:58]    epoch                   FILL: the reset epoch of its READ
[62]       poison                  FILL: the memory side holds the line as corrupt
[63]       (zero)
=========  ======================  ===========================================

A field that the table gives only for other opcodes is ignored. Opcodes 5
to 7 are reserved. A request with a reserved opcode returns its credit and
gets no response.

A CFG_WRITE selects its register by address bits [7:4] of the header (the
low bits of the line address field) and takes its value from ``req_data``:

=======  ==================  =====  =========================================
select   register            reset  value in ``req_data``
=======  ==================  =====  =========================================
0        way guide of the    0x0F   [7:0], one bit per way. The header's
         header's domain     0xF0   domain picks the guide (0x0F is domain 0)
1        error injection     0      [10:0], fields below
=======  ==================  =====  =========================================

Other select values are reserved and are acknowledged without effect. Bits
of ``req_data`` above [7:0] for a guide and above [9:0] for the error
injection register are ignored.

Response header
---------------

=========  ==============  ================================================
bits       field           use
=========  ==============  ================================================
[1:0]      kind            0 DATA, 1 ACK, 2 CFG_DATA
[17:2]     id              the request's transaction id
[18]       corrected       a single-bit error was corrected in the line read
[19]       uncorrectable   the line holds a word that could not be corrected
[31:20]    (zero)
=========  ==============  ================================================

``rsp_data`` carries the line for DATA and zero for ACK. A CFG_DATA carries
the counter value in [7:0] and zero above, with both flags clear.

Memory-side header
------------------

=========  ==============  ================================================
bits       field           use
=========  ==============  ================================================
[2:0]      opcode          0 READ, 1 WRITEBACK, 2 WRITE_PARTIAL
[3]        domain          owner of the line
[37:4]     line address    as in the request header
[53:38]    id              READ: the requester's id. Otherwise zero
[56:54]    way             READ: reserved way
[57]       reserved        READ: a way was reserved
[61:58]    epoch           READ: the slice's reset epoch
[62]       poison          WRITEBACK: the line holds an uncorrectable word
[63]       (zero)
=========  ==============  ================================================

A field that the table gives only for other messages is zero, and so is the
way of a READ with ``reserved`` = 0.

A WRITE_PARTIAL takes two beats, sent back to back in transfer order. The
first carries the header and the data, the second the 64-bit byte mask in
``mem_header`` and zero data. A READ is answered by a FILL on the request
channel, whose header is the READ's with opcode FILL and the poison bit set
by the memory side. WRITEBACK and WRITE_PARTIAL get no answer.

Channels and credits
--------------------

The request channel carries one transfer in each cycle in which ``req_valid``
is 1. The requester may send a READ, WRITE, CFG_WRITE or CFG_READ only while
it holds a request credit, and a FILL only while it holds a fill credit. Each
transfer spends one credit of its class. The slice holds 4 request entries
and 4 fill entries, and returns a credit on ``req_credit`` or
``req_fill_credit`` when an entry frees. After ``req_active`` rises the slice
returns 4 credits of each class, one per cycle. The slice never stalls the
channel, so a transfer sent without a credit is lost and the behaviour is
undefined.

The response channel sends one response in each cycle in which ``rsp_valid``
is 1, and only while the slice holds a response credit. The mesh stop returns
a credit on ``rsp_credit``, one per cycle high, and gives its first credits
once ``req_active`` is 1. The slice counts up to 15 credits.

The memory side is valid and ready. A beat moves in each cycle in which
``mem_valid`` and ``mem_ready`` are both 1. A beat that is offered stays
offered, unchanged, until it moves.

Reset
-----

The slice resets as a whole from ``rst_n``, which is sampled on the selected
clock (``clk``, or ``scan_clk`` in shift mode). That clock must run while
``rst_n`` is low, and ``rst_n`` must stay low across at least two of its
rising edges. A low pulse that spans no rising edge is ignored. A reset
voids every transaction in flight, including those accepted in the three
cycles before ``req_active`` falls. ``req_active`` and ``mem_active`` fall
within three ``clk`` cycles after ``rst_n`` goes low and stay low while
``rst_n`` is low and for the 70 cycles after it rises, in which the banks
clear their tags and counters.

While ``req_active`` is low no request, fill or response credit is accepted,
the slice sends no response and no credit, and the neighbours drop their
credits and any message not yet sent. While ``mem_active`` is low the slice
offers no memory-side beat, and the memory side drops a WRITE_PARTIAL whose
second beat has not moved. When both rise, credits start from zero on both
sides as described above.

Every memory READ carries the slice's 4-bit reset epoch, and its FILL echoes
it. The epoch is kept through a reset and steps by one at the end of every
reset. A FILL whose epoch differs from the current one is dropped: its
credit is returned and it gets no response. Its value after power-up is
arbitrary. The memory side must answer a READ within the time of 15 resets,
so that an old epoch cannot come round again while its FILL is on its way.

Operations
----------

The way guide of domain d is an 8-bit mask. Domain d's guided ways are the
set bits of its guide. The guides may overlap or be empty. A lookup compares
the tag of every valid way with the request's tag. A domain-qualified hit is
a valid way with that tag whose secure bit equals the request's domain. A
match of the other domain's tag is a valid way with that tag whose secure bit
is the other domain. Neither the guides nor the pending bits take part in
the hit.

READ
  A hit returns DATA with the line. A miss chooses a victim among the
  requester's guided ways that are not pending (see Victims). A dirty victim
  is first written back (WRITEBACK, the victim's own domain). The victim is
  then marked pending with the request's tag and domain, and a memory READ
  goes out with the reserved way and ``reserved`` = 1. With no victim
  possible the READ goes out with ``reserved`` = 0 and nothing is marked.

FILL
  A FILL whose epoch is current looks up its set. If it is reserved and its
  way is pending with the FILL's tag and domain, the pending bit is cleared.
  If, in addition, the way is in its domain's guide, the line is installed
  clean and valid with the FILL's data, and the set is aged. Every FILL with
  a current epoch returns DATA with the FILL's data and id, marked
  uncorrectable if the FILL is poisoned. A poisoned FILL that installs
  stores every word with a check pattern that decodes as uncorrectable.

WRITE, all 64 byte enables set
  A hit overwrites the line and marks it dirty. A miss allocates a victim
  as a READ miss does. A dirty victim is written back first, then the new
  line is installed valid and dirty. With no victim possible the line goes
  to memory as a WRITEBACK of the request's domain. Every WRITE returns ACK.

WRITE, some byte enables clear
  A hit reads the line, corrects it, merges the enabled bytes and writes it
  back dirty. A word that is uncorrectable and not fully overwritten keeps a
  check pattern that decodes as uncorrectable. The ACK carries
  ``uncorrectable`` when such a word remains, and ``corrected`` when a word
  was corrected. A miss is not allocated and goes to memory as
  WRITE_PARTIAL with the request's domain, address and byte enables.

CFG_WRITE
  A guide write drains every bank, so that no request is left in any bank,
  then sets the guide, clears the update flag of every set in every bank and
  returns ACK. A write of the error injection register sets it and returns
  ACK at once. Requests behind a CFG_WRITE wait for its drain. Fills still
  flow during a drain.

CFG_READ
  Returns CFG_DATA with the write counter of the addressed bank, set and
  way in [7:0]. A CFG_READ is not a lookup. It ages no way, cleans no set
  and meets no tag error.

The requester keeps at most one request outstanding per line and domain, so
two requests never meet on one line of one domain. Requests to different
lines, and fills, may complete in any order, so responses of different
transactions come in an order that the slice chooses. A WRITE that stores
its line some cycles after its lookup stores it only while its way is still
pending with the WRITE's tag and domain, since another request may have taken
the way in between (see Error protection and injection). Memory-side
messages of one line of one domain leave in the order in which their
requests were taken. A WRITEBACK that a lookup causes leaves before that
lookup's own READ, WRITEBACK or WRITE_PARTIAL.

Ages and victims
----------------

Each set holds a 3-bit age per way. The eight ages are always a permutation
of 0 to 7, where 0 is the most recent. After reset way w has age w. Aging
way w gives it age 0 and adds one to every way whose age was below w's.

A lookup ages at most one way. In revision A0 that is the domain-qualified
hit if there is one, else the way that matches the other domain's tag. In
revision B0 it is the domain-qualified hit alone. An install (by FILL or by a
full WRITE miss) ages the installed way instead. A READ miss that only
reserves a way does not age it, and a FILL that installs nothing ages no
way.

The victim for domain d is chosen among d's guided ways that are not pending:
the lowest-numbered invalid way, or, if all are valid, the way with the
largest age. Ages are read before the lookup's own update.

Stale sets
----------

Each set has an update flag, set after reset. A guide write clears it in
every set, including the flag that an operation already in the pipeline
will write back. The first READ or WRITE that looks up a set whose flag is clear
first cleans the set: every valid line whose way is not in the guide of the
line's domain is invalidated, and written back if dirty, in order of way
number. The flag is then set and the request is looked up on the cleaned
set. Pending ways are left as they are, since their FILL clears them. A FILL
does not clean a set.

Write counters
--------------

Each line has an 8-bit write counter, cleared at reset, which counts up by
one, saturating at 255, on every write of its data: an install by FILL, a
WRITE hit and a WRITE allocation. The counter belongs to the place (bank,
set and way), not to the line that lives there.

Error protection and injection
------------------------------

Data words of 64 bits carry 8 SEC-DED check bits, and each 29-bit tag entry
(tag, valid, dirty, secure, pending) carries 7. The error injection register
arms one fault in one bank:

=======  ==============  =================================================
bits     field           use
=======  ==============  =================================================
[0]      data single     flip bit 0 of ``word`` in the next line written
[1]      data double     flip bits 0 and 1 of ``word`` in the next line written
[2]      tag single      flip bit 0 of the next tag entry written
[3]      tag double      flip bits 0 and 1 of the next tag entry written
[6:4]    bank            the bank that is armed
[9:7]    word            the data word that is hit
[10]     (zero)
=======  ==============  =================================================

With both bits of a pair set, the double fault is stored. The register arms
the bank when it is written with a data or tag bit set, and a write that
arms a bank replaces any fault that bank still holds. The bank disarms
itself after it has stored the fault, and the register keeps its value. A
data fault lands in the stored copy of the next line written into the data
array of that bank, and a tag fault in the entry of the way written by the
next tag write there. A full WRITE hit on a line that is already dirty
writes no tag entry.

A data word with one error is corrected in the response and flagged
``corrected``. A word with two errors is returned as stored and flagged
``uncorrectable``. A dirty line with such a word is written back with
``poison`` = 1.

A tag entry with one error is corrected, the corrected row is written back,
and the request is looked up again. The error sets no flag. A tag entry
with two errors is invalidated, the row is written back, and the request or
FILL that met it is looked up again. Its response is flagged
``uncorrectable``, the DATA of a FILL included, and a READ that then misses
carries the flag to the DATA that its FILL returns. A dirty line lost in
this way is not written back.

A partial WRITE hit and a full WRITE miss with a dirty victim store their
line some cycles after their lookup and keep the way pending in between. A
double tag error in that way, met by any request, invalidates it, and a
later request may then take the way. The WRITE then stores nothing. It
sends its line, merged if it is partial, to memory as a WRITEBACK of its
own domain, with ``poison`` set if a word is uncorrectable, and then returns
ACK. The slice chooses whether the WRITE itself or another request of the
set meets the error first, and only the request that meets it is flagged.

Latency and throughput
----------------------

Latency is counted in ``clk`` edges, the edge that samples ``req_valid``
being edge 1. A READ hit with no contention drives ``rsp_valid`` from edge
9, so its latency is 9 cycles with 8 decode lanes and 10 cycles with the 4 lanes
that the bank is built with. The slice takes one request and
returns one line per cycle when its requests are spread over the banks, and
a single bank returns a line every other cycle on a stream of READ hits,
since its 4 decode lanes take two beats a line (``ECC_LANES``, see the plan).

Partition ports
---------------

Every bank sees the same request bus and its own valid. All its outputs and
inputs are registered at its pins, apart from ``req_valid`` and the request
bus, which the bank registers into its entries.

===================  ===  =====  ==============================================
port                 dir  width  function
===================  ===  =====  ==============================================
``clk``              in   1      clock, ``scan_clk`` in shift mode
``rst_n``            in   1      synchronous reset, low active
``test_mode``        in   1      test mode
``scan_en``          in   1      shift enable
``scan_in``          in   56     chain inputs
``scan_out``         out  56     chain outputs
``req_valid``        in   1      a request or fill for this bank
``req_header``       in   64     request header
``req_data``         in   512    data
``req_byte_en``      in   64     byte enables
``req_credit``       out  1      a request entry freed
``req_fill_credit``  out  1      a fill entry freed
``rsp_notice``       out  1      one response will be ready, one pulse each
``rsp_grant``        in   1      the hub takes the next response
``rsp_valid``        out  1      output register holds a response
``rsp_header``       out  32     response header
``rsp_data``         out  512    response data
``mem_notice``       out  1      one memory-side message will be ready
``mem_notice_pair``  out  1      with ``mem_notice``: the message has two beats
``mem_grant``        in   1      the hub takes the next memory-side beat
``mem_valid``        out  1      output register holds a beat
``mem_header``       out  64     memory-side header
``mem_data``         out  512    memory-side data
``cfg_guide_0``      in   8      way guide of domain 0
``cfg_guide_1``      in   8      way guide of domain 1
``cfg_stale``        in   1      clear every update flag
``cfg_drain``        in   1      the hub is draining the banks
``cfg_idle``         out  1      no request is left in the bank
``cfg_ready``        out  1      tags and counters are cleared
``cfg_inject``       in   10     error injection fields [9:0], bank field ignored
``cfg_inject_arm``   in   1      arms the bank with ``cfg_inject``
===================  ===  =====  ==============================================

The bank holds 4 request entries and 2 fill entries. The hub counts each
bank's free entries of both kinds and sends a request or a fill only to a
bank with a free entry of its kind. CFG_READ travels as a request to its
bank.

The bank pulses ``rsp_notice`` once for each response and ``mem_notice``
once for each memory-side message, early enough that a grant sent in the
cycle after the hub sees the notice finds the item ready. A bank never gives
more notices than its queue can hold. The hub grants one bank per cycle on
each of the two paths. A grant that leaves
the hub's register in cycle t is registered at the bank's pin at the end of
t, the bank loads its output register at the end of t+1, and the hub
captures that register at the end of t+2. The two beats of a WRITE_PARTIAL
get two grants in consecutive cycles.
