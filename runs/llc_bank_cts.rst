Clock tree of the bank
======================

We built the bank's clock tree and its timing repair on a copy of trial B's
placed database (RTL of commit ``e66d848``, see *Bank trials through
placement*), and wrote the bank's LEF and Liberty views from the result.
The run predates the restructured request entries, so its setup figures
still show trial B's request-input paths. The stage ran in
``build/bank_cts`` from the copied ``3_place.odb`` and ``3_place.sdc``,
with the bank's own configuration, on 8 threads::

   make -C . -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/llc_bank/config.mk \
     WORK_HOME=build/bank_cts NUM_CORES=8 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*' \
     CTS_SNAPSHOTS=1 SKIP_REPORT_METRICS=1 do-cts

The step took 911 s, of which 280 s were setup repair and 464 s hold
repair.

Settings
--------

========================  ================================================
item                      setting
========================  ================================================
tree buffers              ``BUFx12_ASAP7_75t_L`` only, stock clustering
clock wires               ``set_wire_rc -clock -layer M5`` before the tree
                          and in every later session of this record
SRAM clock pins           off the clock net during the tree, then each on
                          a buffer chain of its own (see below)
constraints               the flow SDC read again after the tree with
                          ``clock_tree_built`` set, so the port budgets
                          count from the mean register arrival
setup repair              10% of the violating endpoints, at most 1,000
                          iterations
hold repair               10 ps margin, slow and fast corners together
SLVT                      share of the cells other than taps and macros,
                          checked against 32% after repair
========================  ================================================

The tree
--------

The tree builder put the 354 clock gates on a tree of their own, as it does
for macros, and the 1,064 flops on the free-running clock on a second one
behind a chain of delay buffers, to match the gated branches. Every gated
clock got its own subtree. From the step's log::

   [INFO CTS-0011]  Clock net "clk" for macros has 354 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1064 sinks.

The register arrivals spread over 216 ps at SS, between flops behind
different clock gates. A gate itself is clocked ahead of its flops, by
156 ps on the worst setup path below, so paths into a gate's enable lose
that time.

SRAM clock pins
---------------

The first run hung each SRAM clock pin straight on the nearest leaf net of
the free-running flops. Those flops sit in the south half of the bank, up
to 167 um from the data row, and the long wire clocked the data macros at
up to 803 ps at SS against 409 ps at a flop that takes their data. Hold
before repair was -284 ps, so we stopped that run.

The hook now takes the nearest leaf on the free-running side of the tree,
which near the data row is a leaf that feeds clock gates. It puts one
``BUFx12`` at the pin, measures the arrival, and adds as many more buffers
as bring the pin to the mean register arrival at the slow corner, at 25 ps
a stage. That used 17 buffers for the 14 pins. Thirteen pins land between
459 and 537 ps at SS (latest arrival). The data macro
``u_data_array/g_group[1].g_part[2]`` lands at 650 ps, and we did not find
out why.

Results
-------

Trial B's figures are from *Bank trials through placement* (ideal clocks,
SS). The figures after the tree come from
``flow/llc_bank/report_clock_tree.tcl`` on ``4_cts.odb``, one corner per
openroad session, with the functional SDC, placement parasitics and
propagated clocks.

===============================  ============  ============  ============
figure                           trial B       tree, SS      tree, FF
===============================  ============  ============  ============
mean register clock arrival      ideal         460.3 ps      273.2 ps
register clock arrivals          ideal         374.4 to      223.7 to
                                               590.3 ps      377.0 ps
register skew                    ideal         215.9 ps      153.3 ps
SRAM clock pins (latest)         ideal         459 to        275 to
                                               650 ps        400 ps
setup WNS                        -243.2 ps     -216.0 ps     +22.6 ps
setup TNS                        -334.0 ns     -243.6 ns     0
setup violating endpoints        2,400         2,429         0
worst hold slack                 +36.9 ps      -77.0 ps      -75.3 ps
hold violating endpoints         0             734           2,288
cells without taps and macros    71,630        87,827
standard-cell area with taps     11,262 um2    12,923 um2
utilization                      52%           55%
SLVT share                       24.0%         20.7%
===============================  ============  ============  ============

Areas and utilization are ``report_design_area`` on the two databases,
less the 15,987 um2 of macros. The 16,197 new cells are 11,917 hold
buffers, 2,895 tree and delay buffers, 1,270 dummy loads, 17 buffers in
the SRAM chains, 6 on long clock wires and 92 from setup repair. Setup
repair at full effort held the worst slack near -218 ps for over 500
iterations, so the hook bounds it. Its last line and the hold repair's::

       final |       8 |     737 |       86 |     14 |     8 |    +0.1% | -216.358 | ...
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11917 hold buffers.
   SLVT cells 18172 of 94480 (19.2%)

The hook counted the share over all instances in this run. It now leaves
taps and macros out, as the trial's count did, which gives the 20.7% above.

The worst setup path at SS runs from ``req_header[2]``, whose input delay
counts from a reference register at 491 ps, into the enable of
``u_entries/g_request[3].g_byte[39].u_gate``, whose clock arrives at
335 ps::

                18.6    0.5  491.4 ^ u_decode/line_out[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      764.4 1255.8 v input external delay
     1   16.8   97.0   44.9 1585.8 ^ u_entries/_26921_/Y (AO21x2_ASAP7_75t_SL)
               120.0   25.3 1611.1 ^ u_entries/g_request[3].g_byte[39].u_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)
                16.0    0.7 1511.4 ^ u_entries/g_request[3].g_byte[39].u_gate/u_cell/CLK (ICGx1_ASAP7_75t_R)
                      -81.4 1395.1   library setup time
                            -216.0   slack (VIOLATED)

The worst hold endpoints at both corners are scan inputs where a chain
crosses between gated subtrees. At FF, ``u_entries/g_fill[0].data[52]`` is
clocked at 238 ps and drives, through one hold buffer, the scan input of
``u_response_queue/stored_data[2060]``, clocked at 354 ps. Repair left such
endpoints at -77 ps (SS) and -75 ps (FF).

Views
-----

``flow/llc_bank/write_views.tcl`` replaces ``scripts/slice_bank_views.tcl``.
It writes each corner in an openroad session of its own, from the flow SDC
without its ``set_driving_cell`` and with ``clock_tree_built`` set, so the
clocks are propagated. The flow SDC leaves ``scan_en`` and ``test_mode``
free, so the shift ports are timed too. ``make -f flow/orfs.mk bank-views``
runs it, and gave the same four files again from this database. We wrote
the views from this run's ``4_cts.odb`` into
``build/bank_cts/abstract`` and then copied them to
``build/llc_bank/abstract``. The views there before came from trial A's
placed bank.

================================  =====================  =====================
item                              views before           views from the tree
================================  =====================  =====================
outline                           308.880 x 193.320 um   295.488 x 182.520 um
``clk`` capacitance, slow         5,258.6 fF             14.9 fF
clock-to-output, slow             114.7 to 639.1 ps      523.6 to 1,103.4 ps
clock-to-output, fast             59.6 to 354.3 ps       310.8 to 628.9 ps
setup arcs, slow                  67.7 to 591.6 ps       -317.2 to 407.7 ps
hold arcs, slow                   -261.9 to -37.8 ps     186.6 to 373.4 ps
inputs with setup and hold arcs   693 of 709             718 of 733
``scan_en``, slow                 no arc                 setup 407.7 ps,
                                                         hold 302.4 ps
================================  =====================  =====================

Every arc value above is a table entry over the whole slew and load range.
The inputs without arcs are the same in both (``test_mode``, ``cfg_drain``,
``cfg_inject[6:4]`` and eight ``req_header`` bits that the bank does not
read), apart from ``scan_en``. The fast view's clock-to-output lies below
the slow one's, so no corner leaked into another session. The typical view
falls between them (388.8 to 796.0 ps). Note that the new outline is trial
B's, which is smaller than the one the slice trials used.

What failed or was not checked
------------------------------

- Hold misses at both corners (734 endpoints at SS, 2,288 at FF, worst
  -77 ps). The worst ten at each corner are scan inputs where a chain
  crosses gated subtrees. Tighter balance of the gated branches and chains
  stitched by clock leaf are the next things to try.
- The register skew is 216 ps at SS. The skew of the port registers, which
  sign-off holds close to the mean arrival, was not measured.
- One SRAM pin arrives about 150 ps after the mean register arrival.
- Two pins break the slew limit at SS: the enable and test enable of
  ``u_memory_queue/u_data_gate`` (384.7 and 327.6 ps against 320 ps).
- The run was on placement parasitics only. Nothing was routed or
  extracted, and the views carry no routed clock. The views script reads a
  SPEF when ``LLC_VIEW_SPEF`` names one, and that branch was not run.
- ``global_connect`` joined the hook after this run. The run's database
  has 51,026 supply pins on no net, those of trial B's placement buffers
  among them, and ``global_connect`` in a scratch session left none.
- The shift mode was not reported after the tree. Its paths are in the
  flow SDC that repair used.
- The hold buffers were placed legally (largest move 19.2 um), but how much
  room is left beside the SRAM pins was not measured.
