Slice to GDS: first detailed route of the top
=============================================

Both levels were built again from an empty build folder on commit
``b613775`` and its successors (flow scripts only; RTL unchanged since the
hub came to register the banks' outputs), and the top was taken through
detailed routing for the first time.

The bank, rebuilt
-----------------

``make -f flow/orfs.mk bank-cts`` and the flow's ``finish`` (8 threads)
rebuilt the bank in 41 minutes to the tree stage and 97 more to GDS. Every
figure repeated the earlier build of the same RTL (*Bank fourth pass:
clock gates off the request ports*): 68,143 cells after synthesis's
clean-up, -28.11 ps setup and +7.30 ps hold after the tree stage's repair,
no global-route overflow, detailed routing from 42,108 violations to none,
and -209.68 ps in the flow's final report. The whole sign-off run
(``signoff run signoff/llc_bank.toml -j 8``, ``build/signoff/bank``,
36 minutes) ended SIGNOFF OPEN: 25 checks passed, record among them, and
slack, clocks and electrical are open with the figures of that record
(-209.7 ps setup at SS, -48.4 ps hold at FF, 8 clock pins over 60 ps of
slew at TT, 55 pins over 320 ps at SS). ``scripts/check_targets.py`` on
its ``6_final.odb``: utilization 52.0%, SLVT 19.2%, 56 chains of at most
288 flops.

Bank views for the top
----------------------

The top ran from synthesis through its tree stage on views written from
the bank's tree-stage database (``4_cts.odb``, placement parasitics), so
that it could start while the bank was being routed. From the global
route on, it read the views of the routed bank (``6_final.odb`` with its
SPEF), each corner in a session of its own. The two LEF views are the
same apart from their header: the routed bank's obstructions fill M1 to
M6 over the whole block in both.

The top, synthesis to the tree
------------------------------

Synthesis gave 39,246 cells, as before. Global placement took 9 minutes
and the tree stage 7 (6 threads). The tree stage's repair session
(``flow/cts_repair.tcl``):

=====================================  ==================
figure (SS, both corners loaded)       tree stage
=====================================  ==================
setup WNS before repair                -1,088.7 ps
hold WNS before repair                 -310.3 ps
repair_design                          2,290 buffers in 1,808 nets
setup repair                           150 iterations, 556 s
hold buffers                           6,153
setup WNS after repair                 -220.4 ps
setup TNS after repair                 -167.1 ns
hold WNS after repair                  +9.4 ps
SLVT share                             16.4% (12,314 of 74,964)
=====================================  ==================

The earlier build of the same RTL, on the routed bank's views, had ended
this stage at -164.8 ps and +9.3 ps (*Slice on registered bank outputs*).

Global route: where the repairs run
-----------------------------------

The stage's repair on the routes' parasitics (``LLC_GRT_REPAIR``) ran in
three forms:

1. ``repair_design`` on global-route parasitics, before the incremental
   reroute. The route had no overflow and read -410.7 ps setup and
   -66.3 ps hold before repair; ``repair_design`` had not left its first
   iteration after 19 minutes. A stack of the session showed why: each
   repeater it inserts sizes itself to a target slew, which asks for the
   wire's parasitics, which reroutes the dirty nets
   (``RepairDesign::makeRepeater``, ``Resizer::resizeToTargetSlew``,
   ``EstimateParasitics::ensureWireParasitic``,
   ``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``). The run
   was stopped.
2. ``repair_design`` on placement parasitics before the route, setup and
   hold on the routes' parasitics after it. The slew repair inserted 947
   buffers in 1,040 nets; the route then had 3 overflows and read
   -313.6 ps setup and -89.6 ps hold, and the setup repair had not left its
   first iteration after 6 minutes, for the same reason. The run was
   stopped.
3. All three repairs on placement parasitics before the route, with the
   clock wires on M5 as in the tree stage, then the global route alone
   (``flow/llc_slice/global_route.tcl`` as committed, 30 minutes):

=====================================  ==================
figure (SS)                            this stage
=====================================  ==================
setup WNS at the start                 -220.4 ps
hold WNS at the start                  -34.9 ps (routed bank's views)
repair_design                          1,071 buffers in 1,206 nets
setup repair                           57 buffers
hold buffers                           508
setup WNS before routing               -202.9 ps (TNS -134.7 ns)
hold WNS before routing                +10.0 ps
global route overflow                  0 (M2 31.9%, M4 25.0% used)
setup WNS, global-route parasitics     -321.4 ps (TNS -395.9 ns)
hold WNS, global-route parasitics      -53.9 ps
=====================================  ==================

The earlier build's global route had 11 overflows and read -460.8 ps and
-73.8 ps.

With placement parasitics and the platform's clock-wire resistance, the
worst hold path at the start of the second form ran from ``scan_in[0]``
into ``u_reset_control.bank_rst_n[1]``, a flop whose clock arrived at
1,089 ps at FF against 605 ps at the reference register: its branch of the
register tree crosses the die through four long-wire buffers
(``wire78244`` to ``wire78246``, 66 to 100 ps each) that the tree stage's
``repair_design`` put on it. Twenty-three hold buffers stand in front of it.
The tree stage does not balance that branch; it is left open.

Detailed routing was started with setup missed by 321.4 ps at the global
route, against the rule of starting it with timing nearly met, so that the
top reaches GDS and a whole sign-off run lists its failures.
