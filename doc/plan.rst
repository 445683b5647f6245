LLC slice: implementation plan
==============================

The slice holds eight banks of a 16 MB last-level cache, each of 64 sets
with 8 ways of 64-byte lines. Lines carry a secure bit, so a lookup hits
only a line of its own domain. A configuration packet sets each domain's
way guide, and a set whose lines no longer fit the guide is cleaned on its
first touch. We build it in ASAP7 at 850 MHz as one top level,
``llc_slice``, over eight copies of one hardened partition, ``llc_bank``.
The repartitioning follows the secure-aware partitioning guide architecture
(section 3, "Operations") with its line exchange dropped: a line left in a
way that changed domain is invalidated, and written back if dirty.

The behaviour at the ports is specified in the interface note. This note
gives the structure, the floorplan, the clocks and the budgets behind it.

Names
-----

===================  ==================================================
item                 name
===================  ==================================================
top level            ``llc_slice``
partition            ``llc_bank``, instances ``u_bank_0`` to ``u_bank_7``
revisions            A0 (base) and B0 (the age-rule ECO)
clocks               ``clk`` 1.176 ns, ``scan_clk`` 10 ns
modes                ``func`` (clk, test_mode 0, scan_en 0) and
                     ``shift`` (scan_clk, test_mode 1, scan_en 1)
sizing parameter     ``ECC_LANES``, SEC-DED decode lanes per bank
port prefixes        ``req_``, ``rsp_``, ``mem_``, ``cfg_`` (bank only),
                     ``scan_`` and ``test_mode``
===================  ==================================================

Bank pipeline
-------------

========  ==============================================================
stage     work
========  ==============================================================
L0        issue (fill, then replay, then tag-write drain, then request),
          response and memory-side entries reserved, tag, counter and
          set-state read address
L1        tag macro output registered with bypass from the L2 and L3
          writes, set row read from the 1,600 set-state flops
L2        tag and domain compare, 8-way hit, victim select against the
          guide, age update, update-flag check, write decode and bypass
          into the set-state flops, data, tag and counter macro address
          and write
L3        data and check macro outputs registered, response notice
L4        SEC-DED decode and correction in ``ECC_LANES`` lanes of 64 bits
L5        response and memory-side queue entry, output registers
========  ==============================================================

The set-state loop closes in L2. A lookup of the same set in the next
cycle sees the new ages and flag through the bypass, so the loop has no
stage to give. The tag check runs beside the compare and only gates the
L2 write enables and the bypass valid at the end of the loop.

The tag macros have one port. Tag writes wait in a small write buffer,
bypassed into L1 and L2, and drain in a cycle in which L0 issues no
lookup. Read hits write no tag, so a stream of read hits issues every
cycle. The data macros have one port too, so a partial WRITE hit and a
full WRITE miss with a dirty victim take two passes, the second a replay
that carries the merged or new line while the way stays pending.

With fewer than 8 lanes L4 takes two beats, and L0 spaces requests that
can read the data array at least two cycles apart.

Hit latency
-----------

Counted in ``clk`` edges from the one that samples ``req_valid``:

====  ===================================================
edge  register
====  ===================================================
1     hub input register
2     bank input entry, over the broadcast bus
3     tag macro (L0 address)
4     tag data (L1)
5     data macros (L2 address), response notice
6     data and check bits (L3), hub grant
7     decoded line (L4), grant at the bank pin
8     bank output register (L5)
9     hub response register, driving ``rsp_``
====  ===================================================

That is 9 cycles with 8 lanes and 10 with 4, against the sheet's 12. No
stage is left for the far banks' routes, so the broadcast bus and the
response and memory-side pre-merges in the spine are unregistered and the
hub's registers sit at mid-width.

Memories
--------

=====================  ===================  ========  ==============
use                    macro                per bank  size (um)
=====================  ===================  ========  ==============
data, 2 groups of 4    fakeram_256x128      8         16.72 x 84.0
check bits             fakeram_256x64       2         16.72 x 42.0
tags, 4 ways a row     fakeram7_64x256      2         33.25 x 46.8
write counters         fakeregfile_64x64    1         8.36 x 28.0
=====================  ===================  ========  ==============

That is 104 macros in the slice and 15,987 um2 of macros per bank. Group g
of the data array holds ways 4g to 4g+3 at row set x 4 + way mod 4, and
each of its macros holds 128 bits of the line. Every signal pin lies on
the macro's left edge on M4. The platform's views of fakeram7_64x256 and
fakeregfile_64x64 are unusable, so we simulate all four macros with our
own models behind the wrappers. Their Liberty views are typical only, so
timing derates them by 10%.

Sizes
-----

Cells are counted at the first synthesis of each level, with ``ECC_LANES``
then set within 4 to 8 to come nearest the bank's estimate. Neither level
is padded or cut.

=========================  ==========  =========  ==========================
level                      sheet       planned    first synthesis
=========================  ==========  =========  ==========================
bank, 8 lanes              27,000                 103,151 cells
bank, 4 lanes              27,000      54,000     101,823 cells, 15,441 flops
bank, storage gated        27,000      54,000     67,387 cells, 15,444 flops
top, banks aside           16,000      32,000     25,928 cells, 8,773 flops
=========================  ==========  =========  ==========================

The decode lanes cost about 330 cells each, so 4 lanes come nearest the
sheet's estimate and the bank is built with 4. Storage, not decode, sets
the bank's size: about 15,400 flops in entries, queues, set state and the
pipeline's line registers, against the plan's 9,000. ASAP7 has no flop
with an enable, so the storage loads through clock gates. The top's
structure (the buffers and the 512-bit muxes) gives about 26,000 cells,
above the plan's 21,000 and the sheet's 16,000. The records of these
syntheses are in runs/.

The bank's core follows from its areas at 52% utilization. With the
synthesized 11,069 um2 of standard cells after placement (run
``llc_bank_trial``, trial B) and 15,987 um2 of macros:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}
            = \frac{11{,}069 + 15{,}987}{0.52} \approx 52{,}000\ \mu m^2

The floorplan script derives the outline from the synthesized area, with
the scan flops' extra area and a growth allowance for repair, the tree and
hold buffers, and keeps the slice at 2.5:1. The allowance was 5% up to the
bank's second routed pass, which grew its cells to 12,725 um2 and ended at
54.3% (run record *Bank routing, second pass*); it is now 16%, which plans
a 55,209 um2 core for that area.
Trial B gave a bank of 295.5 x 182.5 um and a slice of about 1,222 x 491 um,
against the plan's 260 x 153 um and 1,080 x 432 um, which assumed 4,700 um2
of cells.

Floorplan
---------

The slice is a 2.5:1 rectangle. The banks stand in two rows of four, and
the top's logic lies in a horizontal spine at mid-height. With a bank of
width w and height h, channels of 10 um and a margin of 13 um top and
bottom, the width sets the outline and the spine takes what the ratio
leaves:

.. math::

   W = 4w + 3 \times 10 + 2 \times 5, \qquad
   H = W / 2.5, \qquad
   S = H - 2h - 2 \times 13

For trial B's bank (w = 295.5 um, h = 182.5 um) this gives about 1,222 x
489 um with a spine of about 98 um, close to the plan's 100 um.

- North banks are R0 with their request and response pins on their south
  edge. South banks are MX with them on their north edge, so every bank
  faces the spine. East columns are mirrored (MY and R180) to bring their
  pins toward the centre.
- Channels between columns are 10 um, within the sheet's 12 um, and hold
  only clock, power and buffers.
- The keep-out (25 x 25 um, blocked M1 to M7) sits in the spine at mid-
  height, centred 30% of the width from the west edge. The spine leaves
  about 36 um above and below it for the west column's buses.
- The hub (request registers and buffers, the final response and memory
  muxes, the output registers) sits at mid-width. Each column has an
  unregistered 2:1 pre-merge of its two banks in the spine.
- Request and response pins lie on the north edge above the hub on M7,
  routed over the north banks, which use M1 to M6. Memory-side pins lie on
  the south edge below the hub, with ``mem_ready`` beside the clock pins
  at mid-width. Bank scan pins lie over each bank's far edge, and the
  top's own chains use the west and east edges.
- Nothing can be placed over a bank, so the port buffers of the north and
  south pins stand in the 13 um strips between the banks and the die edge,
  in front of their pins. The wire over a bank then runs between two
  buffers and never carries the port's load.
- In the bank, the data and check macros stand in mirrored pairs along the
  far edge, with their pins facing a shared channel. A pair holds the same
  128 bits of both way groups, so the group select and the write data stay
  under the pair. With the two groups side by side instead, the routes of
  one group's lines to the middle of the bank ran over the other macros on
  M6, the only free horizontal layer there, and a trial global route
  overflowed by 16,000. The tag macros sit mid-bank, 40 um apart around the
  compare logic and the set-state flops, with the counter file beside
  them. The pipeline and queues lie along the spine edge.
- The request channel's single-bit bank pins (``req_credit``,
  ``req_fill_credit``, ``req_valid``) end the request run next to the
  controls, nearer the hub in every bank copy.

Clocks
------

``clk`` and ``scan_clk`` meet in a clock mux behind a wrapper at the top,
which selects ``scan_clk`` while ``test_mode`` is 1. The bank sees one
clock port, so its shift-mode constraints name ``scan_clk`` on its ``clk``
port. The top's tree runs from the mux through the spine to each bank's
clock pin near its centre, balanced against the bank's insertion delay
from its abstract. SRAM clock pins hang on the register tree in both
levels.

In the first pass the bank's tree put its registers at a mean of 470 ps
at SS, with the clock gates about 150 ps earlier. The bank's views carry
that insertion as clock tree path arcs (326 to 570 ps), and the top's
tree builder clocked the bank pins at about 505 ps and the top's own
registers at a mean of 1,109 ps, so that both sides of a bank pin see
nearly the same edge. The long trunk to the far banks sets the top's
latency. Clock gates sit behind a wrapper, with their test enable on
``scan_en``.

The tree builder hangs a clock gate on the root tree and balances its
gated branch against the free-running registers, so a gate over hundreds
of flops is clocked one deep branch (about 220 ps in the bank) ahead of
them, and the free registers are delayed to match the deepest branch.
Registers whose enable comes from a bank or slice port (the top's request
FIFO, fill buffer and memory-side entries) therefore load through gates of
at most eight flops each (``llc_gated_register``), as the request line
bytes always did. The bank's request headers and fill entries load the
same way while free, on gates that their registered valid bits open. Such
a gate drives its flops directly and is clocked about one cell delay ahead
of them.

``rst_n`` has no asynchronous path. It is sampled by a synchronizer on the
muxed clock and sent to the banks through a short register pipeline as a
synchronous reset. ASAP7 scan flops have no asynchronous reset, so every
register uses a synchronous one.

Timing budgets
--------------

Sign-off is at SS (0.63 V, 100 C) for setup and hold and at FF for hold,
with 5% on-chip variation, 35 ps of setup and 8 ps of hold uncertainty.

==================  =========  =========  ======  ===================
interface           input      output     load    driver
==================  =========  =========  ======  ===================
``req_``, ``rsp_``  470 ps     530 ps     4 fF    BUFx4_ASAP7_75t_R
``mem_``            640 ps     640 ps     8 fF    BUFx4_ASAP7_75t_R
other slice ports   40%        45%        4 fF    BUFx4_ASAP7_75t_R
bank ``rst_n``      15%        -          -       BUFx4_ASAP7_75t_R
other bank ports    65%        65%        4 fF    BUFx4_ASAP7_75t_R
==================  =========  =========  ======  ===================

At the slice ports these leave 671 ps for a request input to reach the
hub's input register and 611 ps from the response register to its pin,
after uncertainty. ``mem_ready`` arrives at 640 ps, which leaves about
500 ps, enough for a register at the hub 170 um from the south edge but
not for a bank's queue, so it is registered at the hub and a 4-entry
output FIFO absorbs the lines already granted.

Bank pins are registered on both sides. With 65% of the period outside
the bank, a far bank's bus has about 760 ps from the hub's register,
across the spine and a pre-merge, to the bank's pin, and the bank keeps
376 ps for its pin-to-register and register-to-pin paths. The reset is
the exception. Its last register at the top stands next to each bank's
``rst_n`` pin, so 15% (176 ps) outside covers that register and a short
wire, and the bank keeps the rest of the cycle for the reset's tree to
several thousand flops.

Power and test
--------------

- The bank's grid has M1 and M2 rails, M5 and M6 straps and M6 pins, with
  M5 straps over the macros' M4 pins. The top adds M7 straps over all,
  none through the keep-out.
- The sheet's 2.5% static IR drop is shared between the levels, since
  their drops add: 1.5% in the bank and 1.0% at the top. IR analysis takes
  1.5 mW per 256x128 macro and 1.0 mW per other macro.
- Full scan is inserted by the project's own flop swap and
  location-ordered stitch. Once the clock tree is built, the chains are
  dealt again by clock leaf, so that flops on one leaf net follow each
  other and only hops between leaves need hold buffers. The bank's first synthesis has 15,444 flops,
  so it has 56 chains of at most 276 flops (32 chains would need 483), and
  the top's 8,773 flops over 36 chains give at most 244, within the sheet's
  300. No chain crosses a partition boundary, so every bank chain runs
  between slice ports of its own over the bank's far edge.
- Spare gates are placed near the bank's L2 logic for the ECO.

Revisions
---------

Revision A0 lets a lookup that matches the other domain's tag age the set
(when it has no domain-qualified hit). Revision B0 ages a set only on a
domain-qualified hit or an install. Both signals exist apart in A0's L2,
so B0 is a small change on the set-state loop, delivered as an ECO on the
routed bank with macros, pins, clock tree and top-level logic frozen, at
most 60 cells added and 200 moved.
