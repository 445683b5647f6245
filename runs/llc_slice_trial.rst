Placement trial of the slice top
================================

The slice top was taken through floorplan, power grid and placement twice,
on the first top RTL, with the eight banks as a hardened block. Both runs
used ``make -f flow/llc_slice/Makefile place`` at four threads, then
``report-placed`` for the slow-corner timing in the functional mode and a
global route for the congestion. All figures are estimates: the bank's
views come from a bank that was placed but has no clock tree, and the top
has no clock tree either.

- Run A took the bank's outline and pins from the bank's floorplan
  database, with a hand-made Liberty view (140 ps setup and 190 ps
  clock-to-output on every pin), at a placement density of 0.55.
- Run B took views written from the placed bank (``3_place.odb``) by
  ``scripts/slice_bank_views.tcl``, one corner per session and without the
  SDC's driving cell, at a placement density of 0.45. The M7 pin slots were
  also corrected in this run (see below).

Settings
--------

=========================  ==============================================
item                       setting
=========================  ==============================================
outline                    from the bank size, four columns, 2.5:1
                           (A: 1,263.4 x 505.4 um, B: 1,275.5 x 510.3 um)
banks                      two rows of four, north R0, south MX, east
                           columns MY and R180, 10 um channels
spine                      A: 97.1 um, B: 97.7 um
keep-out                   25 x 25 um at mid-height, 30% of the width,
                           placement blockage and M1 to M7 obstructions
pins                       request and response north, memory side and
                           clock south, on M7 at mid-width; top chains on
                           M4 on the west and east edges in the spine
grid                       M1 and M2 rails, M5 and M6 straps at 5.4 um,
                           M7 straps of 0.544 um alternating every 5.4 um,
                           V6 arrays at a 78 nm cut pitch
placement                  timing and routability driven, soft blockages
                           over channels and margins, clock mux fixed at
                           the middle of the spine
scan                       36 chains stitched by location after global
                           placement
libraries                  LVT, RVT and SLVT; slow and fast corners
run time to ``3_place``    A: 28 min, B: 31 min (global placement 17 min)
=========================  ==============================================

Results
-------

Timing is at SS with the functional SDC, 35 ps of setup uncertainty and
ideal clocks, first with the placement estimate and then with parasitics
from the global route.

===============================  ==============  ==============
figure                           run A           run B
===============================  ==============  ==============
top cells after synthesis        25,928          25,928
top flops                        8,773           8,773
standard cells placed            81,654          84,980
standard-cell area (um2)         9,595           10,339
WNS, placement estimate (ps)     -575            -674
TNS, placement estimate (ns)     -1,315          -1,386
WNS, global route (ps)           -814            -788
TNS, global route (ns)           -2,160          -1,751
global route rip-up rounds       3               0
global route overflow            521,188         595,509
wire length (m)                  4.59            4.42
longest top chain                244             244
===============================  ==============  ==============

In run B the placed standard cells are 26,433 tap and end cells, 34,750
buffers (28,836 of them added by the timing-driven placer's own design
repair, mostly on the buses to the far banks and the edge pins), 8,773
flops, 12 clock gates, 2,262 inverters and 12,750 other gates. SLVT cells
are 6.0% of the 58,547 cells that are not taps, against the 32% limit.

Worst paths
-----------

The worst endpoints of run B with the placement estimate, in groups:

==================================  ========  ===================================
endpoint                            slack     path
==================================  ========  ===================================
``mem_header[10]``, ``mem_data``    -674 ps   output FIFO read pointer, 4:1 read
                                              mux, 206 um to the south edge
``u_bank_1/req_data[495]``          -578 ps   request FIFO read pointer, read and
and the rest of the bank bus                  bypass mux, bus to the far banks
``u_bank_6/req_valid``              -564 ps   steering to a 591 ps bank setup
``u_memory_mux`` waiting counts     -445 ps   ``mem_ready`` through the grant
                                              logic into the counters
==================================  ========  ===================================

From ``3_place_func.log`` of run B:

.. code-block:: text

   mem_header[10] (output)               501.00 1175.26 -674.26 (VIOLATED)
   u_bank_1/req_data[495] (llc_bank)     976.84 1555.18 -578.33 (VIOLATED)
   u_bank_6/req_valid (llc_bank)         549.44 1112.96 -563.52 (VIOLATED)

In the ``mem_header[10]`` path the last buffer switches at 760 ps and the
wire from it to the pin takes 415 ps more. Run A showed the memory-side
outputs, the bank bus and ``mem_ready`` too, and one more group from
``rsp_notice`` through the response arbiter into its credit count
(-359 ps). Run B's bank views hide that group behind their early
clock-to-output arcs.

What limits timing
------------------

The RTL's structure limits timing more than placement does:

- ``mem_header`` and ``mem_data`` leave through the output FIFO's read
  mux, not from a register. The output budget of 640 ps leaves 501 ps
  inside, and the pin is 206 um away across a south bank, where only M7
  is free and no buffer can stand. These ports need an output register
  placed at the south edge of the spine.
- ``mem_ready`` runs through the memory-side grant logic into the waiting
  counts, about 20 gates after its 640 ps input delay. The plan registers
  it at the hub first.
- The request bus is driven through the request FIFO's read mux and the
  bypass, then across half the slice to every bank. Run B's floorplan
  step already missed by 145 ps on it before any wire, so the bus needs to
  start from a register, possibly with a copy for each half of the slice.
- The bank views of run B come from a bank without a clock tree. Its
  clock pin carries 5.3 pF and a 1.71 ns clock path, and some of its
  clock-to-output arcs are negative (``cfg_idle`` -1,449 ps), so paths
  that start at a bank pin read too good and those that end at one are
  not to be trusted either. ``req_valid`` shows a setup of 591 ps, beyond
  the bank's 412 ps share of the period.

Placement itself adds the long buffered wires from the hub to the outer
columns. The last 510 ps of run A's worst request-bus path is the chain
of buffers on the way to bank 0.

Congestion
----------

Both global routes end with heavy overflow, most of it on M2 to M5. Run
B's congestion markers put 19,590 of their overflow in the spine, nearly
all of it between x = 500 and 800 um, where the eight 512-bit response
and memory-side buses and the request bus meet the hub, and 23,201 over
the bank rows, where nets were pushed across banks that leave no
horizontal track free. M7 over the banks is only 4% used. From run B:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4876748       2311341           47.40%            13 /  1 / 117522
   M3             6100983       1381490           22.64%             1 /  6 / 194198
   M4             4650319       1778891           38.25%            15 /  1 / 89743
   M5             4505418        858617           19.06%             1 /  6 / 126640
   M6             2903959        999189           34.41%            12 /  0 / 20437
   M7             2869214        116207            4.05%             0 /  3 / 46969

The lower density of run B did not visibly relieve the hub. The line muxes are
flat AND-OR trees over all eight banks, so every bus bit of every bank is
pulled to the middle. The plan's unregistered 2:1 pre-merge in each
column would halve the buses that reach the hub, and it needs a structure
in the RTL that the placer can keep near its column.

Pin slots
---------

Run A placed some M7 edge pins on top of M7 supply straps
(``mem_data[148]`` overlapped a VSS strap by 0.148 um), because the pin
script took the grid's offset as the strap's edge while pdngen takes it as
the strap's centre line. The pin script now measures from the centre line
and keeps 6 um clear at each end of the edge. In run B the nearest M7 pin
stands 0.116 um from a strap.

Not done or not checked
-----------------------

- No clock tree, so hold and clock skew are not meaningful here, and the
  banks' clock pins still carry their unbuffered load (5.3 pF in the slow
  view).
- Run A's global route ran three rip-up rounds, not the default fifty,
  which took about three minutes each. Run B's first report stopped in
  its first rip-up round with ``GRT-0228`` (an edge usage of 65535 over a
  bank), so ``report_placed.tcl`` now stops after the first pass. The two
  overflows are therefore not strictly comparable.
- The shift mode was not reported.
- ``scripts/check_floorplan.py`` fails the slice on utilization (75%,
  held to the partition's 52%) and on pin room in front of the banks, a
  rule written for the SRAMs inside the bank.
