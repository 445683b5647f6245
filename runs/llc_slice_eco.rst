Top ECO on the routed database, and the top's DRC
==================================================

The routed top of ``runs/llc_slice_routed.rst`` (``build/llc_slice``, base
variant) failed its whole sign-off run on slack, electrical, clocks and IR,
and that run had not reported drc, routing and record. This record gives
the two missing checks on that top and the first ECO on its routed
database.

DRC and routing of the routed top
---------------------------------

``signoff run signoff/llc_slice.toml --only drc,routing -j 6``
(``build/signoff/slice_drc``, 2 h 48 min for drc, 41 min for routing):

- routing passed: no open of 87,092 signal nets, no short, no router
  violation, no net above M7; 3,512,727 um of wire, of which 192,797 um
  on M7.
- drc: the deck ran its 258 rules on 1,250 of the die's 6,250 windows, as
  the command draws them, with no violation judged (465,335 markers in 17
  rules that stock blocks break too are not judged); the GDS holds every
  wire and cell of the database. The item that failed was the pending row
  ``llc_slice:drc`` itself, which had nothing left under it, and the row
  was removed.

The ECO stage
-------------

``make -f flow/llc_slice/Makefile eco`` (``flow/llc_slice/eco.tcl``,
``eco_route.tcl``) reads ``base/6_final.odb`` with the flow's
``6_final.spef`` (the same extraction as sign-off's, file for file) at the
slow, fast and typical corners, with the flow's SDC, in which scan_en and
test_mode are free, so that the shift paths are repaired with the
functional ones. It writes the variant named by ``ECO_VARIANT``.

Cause, from the routed top:

- Slew. The request ports stand on the north and south edges, and their
  registers in the hub between the bank rows. ``req_data[223]`` enters at
  x = 567 um on the north edge; its long-wire buffer ``wire87466`` drives
  a route of 401 um to ``wire77511`` in the hub (255 um on M3, 86 um on
  M2, 41 um on M5, 18 um on M4, none on M7), 87.2 fF with 1,679 ps of slew
  at SS, 827 ps on that one stage. Repair before routing had judged the
  net on placement parasitics.
- Setup. The same routes give the worst setup paths (-476.9 ps into
  ``u_request_steer.bus_data[223]``), together with clock gates whose
  clocks arrive one gated branch ahead of their flops.
- Hold. The hub's plain registers hang on the register tree and its gated
  registers on the gate tree; at FF a register-tree leaf arrives 190 ps
  after the gated flops that feed it (``bus_data[207]``, -64.5 ps), and
  request-port registers such as ``in_header[60]`` are clocked late.
- Clock-pin slew at typical: ``u_reset_control.bank_rst_n[0]`` 148.9 ps,
  ``u_request_steer.in_data[335]`` 63.9 ps and ``bank_rst_n[1]`` 58.5 ps.

The stage's steps and their figures, from its log (SS unless stated; after
the first row, nets that a repair changed have no extracted parasitics,
EST-0027, so those figures are estimates):

=========================================  ==========================================
step                                       result
=========================================  ==========================================
start (SPEF)                               setup -476.9 ps, TNS -478.5 ns; hold -96.3 ps
                                           at SS, -93.5 ps at FF, -64.5 ps at FF in
                                           scan_clk; 1,359 slew pins, no capacitance
clock-pin buffers (over 55 ps at typical)  3 ``BUFx4`` beside the flops
``repair_design``, 10% margins, wires      1,395 slew violations and 875 long wires
over 200 um get a repeater                 found; 2,159 buffers in 2,041 nets, 10 cells
                                           resized; slew pins 32; setup -343.1 ps
setup repair, 20% of endpoints, 300 moves  610 resized (211 up, 399 Vt), 177 pin
                                           swaps, 13 clones; -203.8 ps, TNS -84.8 ns,
                                           1,342 endpoints; worst a clock gate's enable
                                           in the memory mux's output FIFO
hold repair, 5 ps margin, 2% cap           623 buffers; -84.4 ps at ``in_header[60]``
                                           (RSZ-0064)
three rounds of a buffer at each           635, 126 and 19 endpoints
endpoint under 5 ps
after repair (estimate)                    setup -205.8 ps, TNS -115.7 ns, -67.1 ps at
                                           TT, +9.5 ps at FF; hold +14.2 ps at SS,
                                           -50.8 ps at FF, -14.0 ps at TT; slew pins 36
legalization of new and resized cells      9,258 cells, 1.1 um on average, 98.1 um at
                                           most
wires taken off                            31,614 nets (changed, or near a changed cell)
=========================================  ==========================================

The hold buffers cost setup TNS (-84.8 to -115.7 ns): at the request-port
registers the same endpoint misses both, because its clock is late.

Global route of the changed nets
--------------------------------

The first run (variant ``eco``) kept the global router in its incremental
mode from before the repairs, as the bank's ECO had. Its
``global_route -end_incremental`` rerouted 15,621 nets and was still in
FastRoute's maze routing (``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes``, read in three stacks of the session)
after 93 minutes, and was stopped. A second run (variant ``eco_full``,
``LLC_ECO_GLOBAL_ROUTE = full``, the setting now committed) repeated the
same repairs, figure for figure, and then ran a new global route once the
cells were placed. The router routed only the 40,449 nets without a wire,
in 14 min 35 s, with 202 overflows (89 on M6, 65 on M4, 24 on M2, 12 on
M5, 7 on M3, 5 on M7), against none in the base variant's global route.

Detailed routing
----------------

``make -f flow/llc_slice/Makefile eco-route ECO_VARIANT=eco_full``
(8 threads) keeps the wires that the ECO left and draws the rest. It took
2 h 20 min (peak 24.9 GB), as long as the base variant's full detailed
routing, and did not converge. Its violations after each of its nine
iterations were::

   124159  6265  3186  492  325  299  274  273  273

against 44,615 to none in the base variant's routing. Of the 273 left, 137
are shorts, 63 end-of-line keep-outs, 42 metal spacings, 15 end-of-line
spacings, 13 cut spacings and 3 cut shorts, mostly on M2 to M4 and M6; the
first of them lie together at about (617, 298.7) um, at the hub's north
edge under the bank row, where the new buffers crowd the routes that cross
into the hub. The target therefore fails (no ``routing violations left:
0``), and ``6_1_fill.odb`` keeps the violations.

What follows
------------

- The sign-off build still takes the base variant; the ECO's database is
  not signed off, and its routing violations would fail routing and LVS.
- ``make -f flow/llc_slice/Makefile eco-finish ECO_VARIANT=eco_full``
  wrote the variant's final database, SPEF and GDS (16 minutes).
  ``make slice-eco-check ECO_CHECKS=slack,electrical,clocks ECO_JOBS=14``
  (``build/signoff/slice_eco_full``, 19 minutes for slack and electrical)
  then judged the routed ECO against the base top's whole run:

  ======================  =============================  =============================
  figure                  base top                       ECO variant, routed
  ======================  =============================  =============================
  setup, SS, func         -479.4 ps, 4,725 endpoints     -745.8 ps, 5,343 endpoints,
                                                         TNS -864.8 ns
  outputs, SS             -421.1 ps                      -659.2 ps (627 endpoints)
  setup, TT               -337.9 ps                      -453.4 ps
  hold, FF, func          -64.5 ps, 657 endpoints        -97.5 ps, 930 endpoints
  hold, FF, shift         -72.6 ps                       -100.7 ps
  slew pins over 320 ps   1,359, worst 1.679 ns          2,419, worst 1.887 ns
                                                         (``output1793/A``)
  capacitance             none over                      5 pins, worst 101 fF
  ======================  =============================  =============================

  The routed ECO is worse on every figure: the estimate after repair
  (-205.8 ps, 36 slew pins) held only for nets without a new wire, and the
  redrawn routes between the edge buffers and the hub came out longer
  than before, since the new buffers sit at the hub's edge under the
  bank row, where the 273 violations also lie. The worst hold endpoints
  are request-port registers (``req_data[203]`` into ``in_data[203]``).
  Its clocks check had not reported when this record was written.
- The repairs' size, 3,565 buffers and 31,614 nets drawn again, makes this
  a second detailed routing rather than an ECO. The routes that cross a
  bank between the edge pins and the hub are the cause to remove at the
  floorplan: pins of the request and response ports at the hub's own
  edges, or port registers at the edges, so that the crossing is one
  register-to-register stage on M7.
