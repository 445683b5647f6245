Runs
====

Each row is one flow run that decided something. Slack is at SS in the
functional mode, with placement parasitics, and with ideal clocks before
the tree. Overflow is from a trial global route where one was made. A dash
means the figure was not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - bank trial A
     - first bank RTL, 4 lanes
     - placement
     - -276.9
     - -427.5
     - +38.2
     - 3,620
     - -
     - 13,951
     - llc_bank_trial.rst
   * - bank trial B
     - storage gated (e66d848)
     - placement
     - -243.2
     - -334.0
     - +36.9
     - -
     - -
     - 11,069
     - llc_bank_trial.rst
   * - bank tree on trial B
     - as trial B
     - clock tree
     - -216.0
     - -243.6
     - -77.0 (SS), -75.3 (FF)
     - -
     - -
     - 12,923
     - llc_bank_cts.rst
   * - bank inputs
     - entries restructured (88622f2)
     - placement
     - -35.7
     - -1.66
     - +39.6
     - -
     - -
     - -
     - llc_bank_inputs.rst
   * - bank on main
     - 88622f2
     - clock tree
     - -165.2
     - -31.7
     - -86.7
     - -
     - -
     - -
     - this table (flow log of the tree stage)
   * - slice run A
     - first hub RTL, stand-in bank timing
     - global placement
     - -575 (-814 after global route)
     - -1,315
     - -
     - 521,188
     - -
     - -
     - llc_slice_trial.rst
   * - slice run B
     - first hub RTL, placed-bank views
     - placement
     - -674 (-788 after global route)
     - -1,386
     - -
     - 595,509
     - -
     - 10,339
     - llc_slice_trial.rst
   * - slice hub run
     - hub restructured
     - placement
     - -689
     - -679
     - -
     - -
     - -
     - 10,556
     - llc_slice_hub_timing.rst
   * - slice on main
     - 1146125, views from the bank's tree database
     - placement
     - -525.4
     - -539.4
     - +39.6
     - -
     - -
     - -
     - this table
   * - bank pairs (build/bank_b)
     - M-1 fix (25e3444), far-row pairs hold both groups
     - placement
     - -126.4; -19.5 with the 15% reset budget
     - -18.8; -1.37 with it
     - +23.0
     - 2,171 (25%), 212 (15%)
     - -
     - -
     - llc_bank_congestion.rst
   * - bank pairs, tree
     - as above, rst_n budget 15%
     - clock tree
     - -220.4
     - -30.6
     - -75.0 (SS, after 14,566 hold buffers)
     - 48 (15%), 0 (5%)
     - -
     - -
     - this table (flow log of the tree stage)
   * - slice steps 1 to 3
     - 39f2c00 to db5aed1
     - placement
     - -525 to -285
     - -
     - -
     - -
     - -
     - -
     - llc_slice_late_selects.rst
   * - slice on the bank's tree views (build/slice_c)
     - 0422d85
     - placement, clock tree
     - -536 placed; -560 after the tree, -288 during repair
     - -622 after the tree
     - -176 after the tree
     - 293,247 (trial on the placed top)
     - -
     - -
     - llc_slice_late_selects.rst
   * - bank pairs, routing
     - 25e3444
     - detailed routing, stopped in iteration 3
     - -220.4 (tree)
     - -30.6 (tree)
     - -75.0 (tree)
     - 0 (5%)
     - 8,796 after iteration 2
     - -
     - llc_bank_route.rst
   * - slice global route (build/slice_c)
     - 0422d85
     - global routing (project stage), 10 iterations
     - -
     - -
     - -
     - 241,985 (M3 203,635, M5 28,595)
     - -
     - -
     - llc_slice_late_selects.rst
   * - slice global route over the banks (build/slice_c)
     - 0422d85
     - global routing (project stage), 10 iterations, M8 obstructed in the router's range
     - -
     - -
     - -
     - 6,271 (25% reserve); 52 (15% on M2-M3, 5% above)
     - -
     - -
     - llc_slice_route.rst
   * - bank, chains by clock leaf, first run (build/bank_c)
     - 25e3444
     - GDS, discarded (regroup moved ten buffers with logic)
     - -219.8 (tree)
     - -37.4 (tree, flow estimate)
     - +11.9 (SS), +6.9 (FF)
     - 0 (15% on M2-M3, 5% above)
     - 74 after five iterations
     - 12,741 (54.3% with macros)
     - llc_bank_pass2.rst
   * - bank, chains by clock leaf (build/bank_c)
     - 25e3444
     - GDS, whole sign-off run
     - see signoff/pending (tree -218.1)
     - -
     - +8.1 (tree, flow estimate)
     - 0
     - 0 after eight iterations
     - 12,725 (54.3% with macros)
     - llc_bank_pass2.rst
   * - slice, chains by clock leaf (build/slice_d)
     - 0422d85
     - clock tree and global routing (project stage)
     - -346.1 (tree, flow estimate); -656.4 with global-route parasitics
     - -1,445 with global-route parasitics
     - -33.2 (tree, flow estimate); -92.1 with global-route parasitics
     - 50 (M6 48)
     - -
     - -
     - llc_slice_route.rst
   * - bank, core for 52%, clock gate copies (build/llc_bank)
     - db5aed1 (frozen RTL)
     - clock tree, dropped
     - -613.9 (tree, flow estimate)
     - -
     - +5.1 (tree, flow estimate)
     - -
     - -
     - -
     - llc_bank_pass3.rst
   * - bank, core for 52% (build/llc_bank)
     - db5aed1 (frozen RTL)
     - clock tree, not routed
     - -600.8 (tree, flow estimate)
     - -988.6
     - -37.8 (tree, flow estimate)
     - -
     - -
     - -
     - llc_bank_pass3.rst
   * - bank, request entries off the ports (build/llc_bank)
     - 95d53a1
     - GDS
     - -28.1 (tree, flow estimate); -150.9 with global-route parasitics
     - -0.57 (tree)
     - +7.3 (tree, flow estimate)
     - 0
     - 0 after eight iterations
     - 12,744 (cells besides fill)
     - llc_bank_pass4.rst
   * - bank, every large gate split (trial, not committed)
     - 95d53a1 and a local change
     - clock tree, dropped
     - -1,419.5 (tree, before repair)
     - -2,610.6 (before repair)
     - -173.7 (before repair)
     - -
     - -
     - -
     - llc_bank_pass4.rst
   * - slice on the eight-flop gates (build/llc_slice)
     - 95d53a1
     - placement; clock tree stopped
     - -544.1 placed (bank's tree-stage views); -950.9 after the tree, before repair
     - -343.4 placed
     - +37.2 placed; -143.5 after the tree
     - -
     - -
     - -
     - llc_slice_gates.rst
   * - bank ECO on the routed bank (build/llc_bank, variant eco)
     - 95d53a1
     - ECO repair and global routing; detailed routing stopped at 32 GB
     - -67.3 (ECO session, changed nets estimated); -209.7 before
     - -2.76 (ECO session); -54.55 before
     - +3.2 at FF (ECO session); -48.4 before
     - -
     - -
     - -
     - llc_bank_eco.rst
   * - slice on the routed bank's views, own bank trunk (build/llc_slice, build/slice_r3)
     - 95d53a1
     - global route; detailed routing not started
     - -398.8 placed; -421.4 after the tree and hold repair; -720.0 at global route
     - -252.8 placed; -451.0 after the tree
     - +39.6 placed; +2.0 after the tree; -160.8 at global route
     - 4,681
     - -
     - -
     - llc_slice_trunk.rst
   * - slice on registered bank outputs
     - hub registers the banks' credit, idle and ready outputs
     - global route (no repair); a second global route with repair started
     - -225.9 placed; -164.8 after the tree and repair; -460.8 at global route
     - -93.1 placed; -147.0 after the tree; -466.2 at global route
     - +39.8 placed; +9.3 after the tree; -73.8 at global route
     - 11
     - -
     - -
     - llc_slice_registered_outputs.rst
   * - bank ECO, full reroute
     - 95d53a1
     - GDS with 5 routing violations
     - -119.1 (flow's final report)
     - -18.5
     - -
     - 0
     - 5
     - -
     - llc_bank_eco.rst
   * - bank rebuilt from an empty build (build/llc_bank)
     - 10e9003 (RTL of 95d53a1)
     - GDS; whole sign-off run, 25 passed, slack, clocks and electrical open
     - -28.1 (tree); -209.7 (sign-off, SS)
     - -0.57 (tree); -54.2 (sign-off)
     - +7.3 (tree); -48.4 at FF (sign-off)
     - 0
     - 0
     - 12,744 cells, 15,987 macros
     - llc_slice_routed.rst
   * - slice routed (build/llc_slice)
     - 10e9003 (hub registers the banks' outputs)
     - GDS, no routing violation; whole sign-off run
     - -220.4 after the tree; -202.9 before routing; -321.4 at global route; -476.9 routed (flow's final report)
     - -167.1 after the tree; -395.9 at global route; -478.5 routed
     - +9.4 after the tree; -53.9 at global route; -45.0 routed (flat timing, SS)
     - 0
     - 0
     - -
     - llc_slice_routed.rst
   * - slice ECO on the routed top (build/llc_slice, variant eco_full)
     - 10e9003
     - GDS with 273 routing violations; sign-off slack and electrical on it
     - -476.9 at the start (SPEF); -205.8 after repair (estimate); -745.8 routed (sign-off)
     - -478.5 at the start; -115.7 after repair (estimate); -864.8 routed
     - -93.5 at FF at the start; -50.8 at FF after repair (estimate); -97.5 at FF routed
     - 202
     - 273
     - -
     - llc_slice_eco.rst
   * - slice global route on the upper layers (build/llc_slice, variant m7, route half of the stage on the base's repaired top)
     - 10e9003
     - global route
     - -84.4 (global-route parasitics; -321.4 in the base)
     - -21.7
     - -31.2
     - 0
     - -
     - -
     - llc_slice_upper_layers.rst
   * - slice routed on the upper-layer global route (build/llc_slice, base; the earlier top kept as base_r1)
     - 10e9003
     - GDS with 8 routing violations; sign-off slack, electrical, clocks, routing and LVS on it
     - -250.0 routed (sign-off)
     - -185.7
     - -27.2 at FF
     - 0
     - 8
     - -
     - llc_slice_upper_layers.rst
   * - slice, head gates, rebuilt
     - 03f6bee
     - tree stage
     - -255.7
     - -251.1
     - +9.8
     - -
     - -
     - -
     - llc_rebuild_head_gates.rst
   * - slice, head gates, remote registers on branches of their own (build/llc_slice_x)
     - 03f6bee, tree hook of 6366537
     - tree stage
     - -271.6
     - -255.6
     - +9.6
     - -
     - -
     - -
     - llc_slice_remote_registers.rst
   * - slice, head gates, global route of the repaired top, two extra iterations, no resistance-aware assignment (build/llc_slice_t)
     - 03f6bee
     - global route (trial)
     - -277.3 with ten iterations (global-route parasitics)
     - -
     - -45.2
     - 15,428 with 5% of M7 taken; 2,310 with none; 0 with none and ten iterations
     - -
     - -
     - llc_slice_edge_crossings.rst
   * - slice, head gates, global route with M7 kept whole (build/llc_slice, 5_1_grt_m7.odb, route half of the stage)
     - 03f6bee, global route of 4a7abfa
     - global route
     - -100.3
     - -84.6
     - -10.0
     - 0
     - -
     - -
     - llc_slice_edge_crossings.rst
   * - slice, head gates, remote registers on branches of their own, global route with M7 kept whole (build/llc_slice_x)
     - 03f6bee, flow of 4a7abfa
     - global route
     - -96.6
     - -69.8
     - -10.2
     - 0
     - -
     - -
     - llc_slice_remote_registers.rst
   * - bank, rebuilt a third time from an empty build (build/llc_bank)
     - 03f6bee
     - GDS and sign-off
     - -209.7
     - -
     - -48.4
     - 0
     - 0
     - -
     - llc_rebuild_branches.rst
   * - slice, remote-register branches, M7 kept whole, tree stage on the bank's tree-stage views (build/llc_slice)
     - 03f6bee, flow of 73aa060
     - global route
     - -108.3
     - -99.3
     - -18.1
     - 0
     - -
     - -
     - llc_rebuild_branches.rst
   * - slice, remote-register branches, M7 kept whole, routed (build/llc_slice, signoff --only slack,electrical,clocks and routing,lvs)
     - 03f6bee, flow of 73aa060
     - GDS
     - -240.9
     - -367.4
     - -40.3
     - 0
     - 0 router violations
     - 463,224
     - llc_rebuild_branches.rst
   * - slice along make signoff's path, tree stage on the routed bank's views (build/llc_slice)
     - 03f6bee, flow of 03d9b7e
     - detailed route
     - -96.6
     - -
     - -10.2
     - 0
     - 2 router violations (one short)
     - -
     - llc_slice_route_clean.rst
   * - slice along make signoff's path with the banks' edge strips obstructed from the global route on (build/llc_slice)
     - 03f6bee, flow of 43ece61
     - routed, routing and LVS checks
     - -96.98
     - -
     - -9.09
     - 0
     - 0 router violations
     - -
     - llc_slice_edge_strips.rst
