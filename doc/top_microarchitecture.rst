Top-level microarchitecture
===========================

The top level of ``llc_slice`` is a hub at mid-width between the two rows of
banks. It takes the request channel, steers each request or fill onto one
bus shared by the eight banks, collects their responses and memory-side
messages through two arbiters, and holds the configuration registers. The
hub adds two registers to a hit: the bus register, loaded on the same edge
as the input register, and the response register. Everything between them
is inside a bank, so the far banks' routes in the spine start and end at
registers and must fit the 65% of the period that the bank ports leave
outside the bank.

Units
-----

=========================  ==================================================
module                     function
=========================  ==================================================
``llc_slice``              ports, clock mux, the eight banks ``u_bank_0`` to
                           ``u_bank_7`` and the scan tie-offs
``llc_reset_control``      reset synchronizer, bank reset pipeline, port
                           activity and the reset epoch
``llc_request_steer``      input register, opcode decode, bus decisions one
                           cycle ahead, bus register, bank entry counts and
                           credit return
``llc_request_fifo``       request FIFO, with its head for the next cycle
``llc_fill_buffer``        four fill entries, any of which may go next,
                           chosen one cycle ahead
``llc_bypass_decision``    whether the transfer at the request ports goes
                           straight to the bus
``llc_bus_word_select``    one 64-bit word of the bus register's input with
                           its own copy of the bypass decision and fill pick
``llc_config_decoder``     way guides, error injection register, drain
``llc_response_arbiter``   round robin over the banks and the ACKs, line mux,
                           response register and response credits
``llc_memory_mux``         round robin over the banks' memory-side messages,
                           bank and epoch insert
``llc_notice_queue``       one bank's memory-side notices
``llc_memory_output``      memory-side output FIFO and the head register
                           that drives the ``mem_`` ports
``llc_line_merge``         2:1 pre-merge of one column's two banks
``llc_round_robin_pick``   round-robin pick from a given last pick, one
                           AND-OR level from each request
=========================  ==================================================

The hub's wide buffers (request FIFO, fill buffer and memory-side FIFO)
write each entry through its own clock gate, whose test enable is
``scan_en``. A trial synthesis of the hub with the banks as black
boxes (Yosys and ABC on the typical ASAP7 libraries, not the flow) gave
20,714 cells, 8,773 of them flip-flops and 12 clock gates. With a load mux
on every stored bit instead of the gates, an earlier version gave 39,687
cells. The flow's synthesis (slow corner) gave 25,928 cells for that hub
and 32,493 for the hub restructured for timing, with 8,773 and 10,004
flip-flops. The memory-side head register, the bus register and the
registered bus decisions make up the added flops.

Clocks and reset
----------------

``llc_clock_mux`` selects ``scan_clk`` while ``test_mode`` is 1, and every
hub register and every bank runs on its output. The library has no 2:1 mux
cell, so the wrapper instantiates an AO22 with its own select inverter.

``rst_n`` passes a two-stage synchronizer of plain flops. Its output
resets the hub's port activity and release count directly, and reaches the
banks through two more registers, the last of them one per bank so that
each can be placed at its bank's pin. These eight registers carry a keep
attribute, because synthesis otherwise merges equal registers. The hub's
own control registers are held in reset by ``run``, which is the
synchronized reset and ``req_active`` together. The hub therefore ignores
anything the banks send while they enter or leave reset, and it sees no
transfer at an inactive port.

=======================  ====================================================
edge after ``rst_n``     event
=======================  ====================================================
falls, edge 1            first synchronizer stage low
falls, edge 2            synchronized reset low, ``run`` low
falls, edge 3            ``req_active`` and ``mem_active`` low, hub reset
falls, edge 4            the banks' ``rst_n`` low
rises, edge 2            synchronized reset high
rises, edge 3            epoch steps by one
rises, edge 4            the banks' ``rst_n`` high, clearing starts
rises, edge 70           release count at 68
rises, edge 71 or later  ports active once every ``cfg_ready`` is high,
                         as registered at the hub
=======================  ====================================================

The release count keeps both ports inactive for the 70 cycles after
``rst_n`` rises, as the specification requires, even if a bank finishes its
clear early. A bank that takes longer delays the ports until the cycle after its
``cfg_ready`` rises, since the hub registers the eight ``cfg_ready``
outputs before it uses them. ``req_active`` and ``mem_active`` come from one
register.

The 4-bit epoch register has no reset. It steps once in the cycle after
the synchronized reset ends, and its value is written into every memory
READ (see below) and compared with every FILL.

Request path
------------

The input register samples ``req_valid``, the header, the data and the byte
enables on every edge (edge 1 of a hit). In the next cycle the decode does
exactly one thing with the transfer:

==================  ===========================================  =========
opcode              action                                       credit
==================  ===========================================  =========
READ, WRITE,        to the bus if the request FIFO is empty, no  request
CFG_READ            fill takes the bus and the bank has a free
                    request entry, else into the request FIFO
FILL, epoch         to the bus if the fill buffer is empty and   fill
current             the bank has a free fill entry, else into
                    the fill buffer
FILL, other epoch   dropped, credit returned, no response        fill
CFG_WRITE           into the request FIFO                        request
5 to 7              dropped, credit returned, no response        request
==================  ===========================================  =========

The request FIFO has four entries, which are the four request credits, and
the fill buffer has four, which are the four fill credits. A credit is
returned when its transfer leaves the input register for the bus, is
dropped, or leaves its buffer. Two credits of one class can free in the
same cycle, so returns wait in a small count and leave one per cycle. The
count starts at four, which sends the initial credits in the four cycles
after ``req_active`` rises. For a transfer that goes straight to the bus,
``req_credit`` or ``req_fill_credit`` is high from edge 2 (edge 1 samples
``req_valid``, as for a hit), unless earlier returns are still waiting in
the count.

One bus carries one transfer per cycle to all banks, with a valid for each
bank. Its source is the input register, the fill buffer or the request
FIFO head, and fills have priority. The fill buffer offers any entry whose
bank has a free fill entry, choosing round robin, so a bank that holds its
fill entries stops no fill for another bank. The hub counts each bank's
free entries, four for requests and two for fills, and sends only to a
bank with room of the right kind. The count falls when a
transfer is sent and rises one cycle after the bank's ``req_credit`` or
``req_fill_credit``, which the hub registers first: a far bank's credit
takes most of a cycle to reach the hub, and the pick behind it most of
another (*Slice clock trunk to the banks* and *Slice on registered bank
outputs*, in the run records). A later credit only delays a transfer. Requests leave the FIFO in order, so a head blocked on
its bank's entries also holds the requests behind it.

The bus and its eight valids leave registers. Every choice above is made
one cycle ahead, from the request ports, the entries and counts as they
will be after the edge, and the banks' credits, and the bus register is
loaded with the transfer that the bus is to carry. A transfer that goes
straight to the bus is therefore loaded from the ports on the same edge as
the input register, so the bus carries it in the same cycle as before.
The choice itself is registered beside the bus, and in the following cycle
the FIFO, the fill buffer, the counts and the credit returns act on the
registered choice. Two facts keep the look-ahead short:

* A returned credit always leaves room, so a bank's room after the edge is
  its credit, or else its count less what is sent now. The credits come
  from their registers and are applied last.
* ``llc_round_robin_pick`` blocks each request with a mask that depends
  only on the last pick, so a late request bit passes a single AND-OR
  level.

The port header arrives last, so everything else is reduced first to one
go bit per bank for each class. A fill to a bank would go if the fill
buffer is empty after the edge and the bank has a free fill entry. A
request would go if the FIFO is empty, no buffered fill goes and the bank
has a free request entry. The header then only selects its bank's bit,
qualified by its opcode and, for a fill, by the epoch compare. The FIFO
head needs no header term, because a fill that bypasses can only meet a
FIFO send and the port select overrides it.

Each 64-bit word of the bus, with its eight byte enables and one header
byte, has its own copy of the bypass decision and of the fill pick in
``llc_bus_word_select``. The module is kept as a hierarchy, because
synthesis would otherwise merge the eight copies back into one select that
drives all 640 bits. Inside it, the port data and the buffered sources meet
in one kept 2:1 select in front of the register. The copies and that
select cost about 2,500 cells in the flow's synthesis of the slice top
(35,769 cells with a single select, 38,232 with the eight words, banks as
black boxes).

The bus is zero when nothing is sent, as before, and a reset empties every
source, so no transfer is chosen for the cycle after a reset edge.

Configuration decoder
---------------------

=========================  =====  ============================================
register                   reset  to the banks
=========================  =====  ============================================
way guide of domain 0      0x0F   ``cfg_guide_0``
way guide of domain 1      0xF0   ``cfg_guide_1``
error injection [9:0]      0      ``cfg_inject``, and a pulse on the
                                  ``cfg_inject_arm`` of the bank in [6:4]
=========================  =====  ============================================

A CFG_WRITE is handled when it reaches the head of the request FIFO, so it
follows every request taken before it. A guide write then runs this
sequence:

#. ``cfg_drain`` rises and the head stays in place, which holds every
   request behind it. Fills still flow.
#. Three cycles later, once every bank has seen ``cfg_drain`` and answered,
   and the answer has passed the hub's register of the eight ``cfg_idle``
   outputs, the hub waits for ``cfg_idle`` from all eight banks.
#. The guide is written and ``cfg_stale`` pulses for one cycle on the same
   edge, and the ACK is queued.
#. One cycle later ``cfg_drain`` falls and the head leaves the FIFO, which
   returns its credit. The next request reaches its bank one edge after
   the banks have registered the new guide and the stale pulse.

No request is put on the bus in a cycle in which ``cfg_drain`` is high. A
write of the injection register, or of a reserved select, is acknowledged
at once and leaves the FIFO in the same cycle. The injection register arms
its bank only when one of its data or tag bits is set. The decoder takes
the next CFG_WRITE only after the response register has taken the previous
ACK.

Responses
---------

A bank pulses ``rsp_notice`` from its pin register on edge 5 of a hit. The
arbiter uses the notice in the cycle it arrives, together with a count of
each bank's notices not yet granted (up to 15), and picks round robin among
the eight banks and the configuration decoder's ACK. A pick is made only
while the hub holds a response credit, and it spends the credit at once.
The notices arrive late in the cycle, so every count's possible next values
are formed ahead and the notice and grant select among them at the
register, and the credit count's two steps are selected by the grant.

==========  ==================================================================
edge        hit, counted from the edge that samples ``req_valid``
==========  ==================================================================
1           hub input register and bus register
2           bank input entry
3 to 4      bank L0 and L1
5           bank L2, ``rsp_notice`` registered at the bank pin
6           hub grant register (bank L3)
7           grant registered at the bank pin (bank L4)
8           bank output register (L5)
9           hub response register, driving ``rsp_valid``
==========  ==================================================================

Two delay registers follow the grant, and on edge 9 the response register
takes the header and line of the source granted three edges earlier,
through a one-hot 9:1 mux. The mux is built as one 2:1 pre-merge per
column (``llc_line_merge``, banks 2c and 2c+1, which share column c of the
floorplan) and a 5:1 OR at the hub of the four columns and the ACK. The
pre-merge sits in the spine between its two banks, so only four lines
reach the hub. Synthesis keeps each pre-merge as a module of its own,
because a flattened mux let ABC pair banks of different columns. An ACK
has a zero line. Because a slot is
reserved at the grant, the hub can return one line per cycle, also from a
single bank. The banks' own ``rsp_valid`` and ``mem_valid`` are not used,
since the grant schedule already says when each output register holds an
item.

The response credit input is registered, and the credit count (0 to 15)
starts at zero when the ports become active.

Memory side
-----------

Each bank's memory-side notices wait in a queue of eight with their pair
flag, so that the arbiter knows whether the next message of each bank takes
one beat or two. The arbiter picks round robin among banks with a waiting
message. The second beat of a WRITE_PARTIAL is granted to the same bank in
the next cycle, with no pick in between, so its two beats enter the output
FIFO back to back.

A beat reaches the hub three edges after its grant leaves the hub, as on
the response path, and is written straight into the four-entry output
FIFO. Up to three granted beats are therefore in flight at any time. A
grant is made only when the FIFO entries, the beats in flight and the new
message's beats fit in four. The check also counts a beat that moves in the
same cycle, so single beats can flow at one per cycle:

* a one-beat message needs fewer than four entries taken, or a beat moving
  now;
* a WRITE_PARTIAL needs fewer than three, or fewer than four and a beat
  moving now.

At full rate a WRITE_PARTIAL therefore costs at most one idle cycle.
``mem_ready`` reaches only hub registers in its cycle: the output FIFO's
pointers, count and head register, and the grant registers and notice
queues through the space check above. Every one of them has its next
value formed for ``mem_ready`` high and low, and ``mem_ready`` selects at
the register through a kept 2:1 select (``llc_late_select``), so that
synthesis cannot fold it back into the logic ahead.

``mem_valid``, ``mem_header`` and ``mem_data`` come from registers. The
head register always equals the entry at the read pointer, or the beat
pushed into that entry. It loads the entry that the read pointer will
address after a pop, through 72 clock gates of eight flops each, and the
gates hold it while a beat waits for ``mem_ready``. ``mem_ready``
therefore reaches 72 gate enables and not the 576 data inputs. Eight
gates of 72 flops each were clocked a whole gated branch ahead of their
flops by the tree, which cost the enable from ``mem_ready`` its setup
margin on the routed top. While the FIFO is empty
both outcomes are the same entry, so the ports show the entry at the read
pointer then too. A valid register is loaded with whether the FIFO will
hold a beat. A beat stays offered until it moves. The beats pass a 2:1 pre-merge per column, as on the
response path, before the bank and epoch insert.

A bank does not know its own number, so it leaves the bank field of every
memory-side header open, and the epoch field of a READ. When a first beat
is written into the output FIFO, the hub puts the number of the bank it
came from into header bits [6:4], and the current epoch into bits [61:58]
if the opcode is READ. Second beats carry a byte mask and are never
changed.

Bank requirements
-----------------

The hub relies on the following behaviour of every bank:

* at most 15 response notices not yet granted, and at most 8 memory-side
  messages noticed and not yet granted;
* a granted item is in the bank's output register on the second edge after
  the grant leaves the hub, for one cycle;
* ``cfg_idle`` is high only when no request is left in the bank, and it
  follows ``cfg_drain`` within two cycles;
* ``cfg_ready`` is low from the bank's reset until its tags and counters
  are clear;
* the bank field of a memory-side header, and the epoch field of a READ,
  may hold any value.

Scan
----

The top's 36 chains and the banks' 56 chains each are stitched by the flow.
``llc_slice`` wires every bank chain to its bits of ``scan_bank_in`` and
``scan_bank_out``, and ties ``scan_out`` low until the top's chains are
stitched.

Decisions
---------

Where the specification leaves a choice, the hub does the following:

* A CFG_WRITE is never bypassed. It waits in the request FIFO even when the
  FIFO is empty, so the decoder sees one write at a time.
* A guide write returns its request credit after the update, and other
  configuration writes as soon as the decoder takes them.
* An ACK of a guide write can leave before responses to requests taken
  earlier, as the order of responses is free.
* The epoch compared with a FILL is the one current in the cycle after the
  FILL is sampled.
* The ports rise no earlier than edge 71 after ``rst_n`` rises, and later
  if a bank is not ready.

Checks so far
-------------

Every module of the top and of the common RTL passes ``verilator
--lint-only -Wall``, apart from the package's unused parameters, and the
slice elaborates in Yosys with ``read_slang``. Until the bank RTL was available the hub was run
against a behavioural stand-in of the bank that answers every opcode with
the notice and grant timing above. That run covered steering, both credit
classes, stale and reserved transfers, guide and injection writes,
response credits held back, ``mem_ready`` random and held low, and a reset
in mid-traffic. It measured a hit latency of 9 edges, 0.992 responses per
cycle over eight banks, 0.991 from one bank that frees its entries at once,
and 0.787 memory-side beats per cycle on a stream of partial writes. A
directed run with the bank RTL then took one miss, its FILL and a hit in
every bank. Each hit drove ``rsp_valid`` from edge 9, each counter read
returned 1 after the install, and the ports became active on edge 71 after
``rst_n`` rose, with the banks ready on edge 69. Neither run is the
project's testbench, and the random checks have not yet been repeated with
the bank RTL.
