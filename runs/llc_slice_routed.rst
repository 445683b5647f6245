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
route, although the flow's practice is to start it only with timing nearly
met, so that the top reaches GDS and a whole sign-off run lists its
failures.

Detailed routing and GDS
------------------------

``make -f flow/llc_slice/Makefile finish`` (8 threads): detailed routing
took 2 h 14 min with a peak of 24.8 GB, and its violations after each of
its eight iterations were::

   44615  8574  5770  250  13  7  7  0

The flow's final report read -476.9 ps setup and -478.5 ns TNS at SS. Its
worst path is electrical: ``u_response_arbiter.rsp_data[150]`` in the hub
drives, through a ``BUFx16f`` long-wire buffer, a 78.5 fF route to the
output buffer at the north edge, which arrives with 1,548 ps of slew
after 514 ps on the wire. Repair before routing had judged that net on
placement parasitics. The flow's own IR estimate was 1.06% on VDD. The
report's metrics step had not ended after 18 minutes and was stopped
(test_mode selects the clock ahead of the port budgets' reference
registers; the slice now sets ``SKIP_REPORT_METRICS = 1``), and the GDS
was merged with the routed bank's (``6_final.gds``, picture
``llc_slice_routed.png``, ``scripts/gds_picture.py``).

The project's own checks
------------------------

- ``make scan-shift``: PASS on both routed netlists; the slice's 36
  chains and the banks' 448 (484 traced, 10,037 scan flops, none off a
  chain, 266 to 289 flops a chain).
- ``scripts/check_targets.py --level llc_slice`` on ``6_final.odb``:
  outline 2.499:1 (1,246.2 x 498.7 um), keep-out 25 x 25 um at 30.0% of
  the width on M1 to M7, six channels of 9.98 to 10.01 um, pins on their
  edges, SLVT 16.3% (12,513 of 76,551 cells), 36 chains of at most 289
  flops: passed.
- ``make flat-timing`` (both netlists with their SPEF; times are the
  sessions' own):

  ==========  =====================================  ===================
  corner      func                                   shift
  ==========  =====================================  ===================
  SS          setup -479.4 ps (14,950 endpoints),    setup met,
              hold -45.0 ps (173)                    hold -21.1 ps (5)
  FF          setup -232.7 ps (220),                 setup met,
              hold -64.5 ps (3,754)                  hold -40.5 ps (27)
  ==========  =====================================  ===================

  The target fails on setup at SS and hold at both corners; the four
  sessions took 34.6 minutes on 4 threads.
- ``make reset-sim``: RESET SIM PASS.

Times of the sign-off build's steps
-----------------------------------

``make signoff`` was not run end to end. Its steps ran one by one in this
build, partly side by side, on this machine (15 cores):

=========================================  ===========  =========
step                                       threads      time
=========================================  ===========  =========
bank, synthesis to the tree stage          8            41 min
bank, global and detailed routing, GDS     8            97 min
bank views, three corners                  4            5 min
bank, whole sign-off run                   8 jobs       36 min
slice, synthesis to the tree stage         6            45 min
slice, global route (third form)           6            30 min
slice, detailed routing to GDS             8            2 h 53 min
slice, whole sign-off run                  10 jobs      see below
scan shift, reset simulation               1            13, 2 min
flat timing, four sessions                 4            35 min
=========================================  ===========  =========

The slice's routing step includes the 18 minutes of the final report's
metrics that were stopped.

Whole sign-off run
------------------

``signoff run signoff/llc_slice.toml -j 10`` on the routed top
(``build/signoff/slice``):

- passed: lock, size, structure, design, equiv, bench, coverage, grid,
  placement, gatesim, macros, rtl, parasitics, corners, mutants, power.
- slack (open): setup -479.4 ps at SS in func, from ``req_data[223]`` into
  ``bus_data`` (4,725 of 26,714 endpoints); outputs -421.1 ps at
  ``rsp_data[150]``; -337.9 ps at TT; hold -64.5 ps at FF in func
  (657 endpoints), -72.6 ps in shift.
- electrical (fail): 1,359 pins over 320 ps of slew at SS, worst
  ``wire77511/A`` (1,679 ps) and ``output1760/A`` (1,613 ps), the long
  routes between the hub and the edge buffers.
- crossings (fail): bits 20 to 31 of each bank's ``rsp_header``, 96
  outputs, read as asynchronous. The bank ties them low (zero by the
  interface specification), so its timing view has no clock arc for them.
  A ``static`` entry with that reason was added to the slice's sign-off
  file after this run; ``signoff run signoff/llc_slice.toml --only
  crossings`` (``build/signoff/slice_crossings``) then passed every
  crossing item, the entry printed as listed with a reason and not
  verified.
- clocks (fail): port registers' clock skew 253.8 ps at SS against 58.8
  (506 of 2,661 port registers over), worst at the bank reset flop
  ``u_reset_control.bank_rst_n[1]`` (1,143 ps against a mean of
  889.5 ps), and clock slew at TT of 148.9 ps at the two bank reset
  flops: the branch of the register tree described under *Global route*.
- exceptions, constrained and sdc passed.
- ir (fail): static drop 1.53% on VDD (10.7 mV, inside ``u_bank_1``) and
  1.49% on VSS (inside ``u_bank_7``) against 1.0%, fed at the top's 121
  pin shapes on M7. The bank alone drops 1.13%.
- lvs passed.
- drc, routing and record had not reported after 82 minutes, when the
  session that ran it ended; the whole run is therefore incomplete, and
  the top's DRC is not known.

