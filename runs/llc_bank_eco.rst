Bank ECO on the routed database
===============================

The routed bank of ``95d53a1`` (*Bank fourth pass: clock gates off the
request ports*) failed its whole sign-off run (``build/signoff/bank``) on
setup, hold, clock-pin slew and slew. We wrote the repair as a flow stage
on that database (``flow/llc_bank/eco.tcl`` and ``eco_route.tcl``,
``make -f flow/orfs.mk bank-eco``, part of ``bank-gds``). It reads
``base/6_final.odb`` with the flow's ``6_final.spef`` at the slow, fast and
typical corners and writes the variant ``eco``, whose final report and GDS
are the flow's own. The flow's SPEF is the same extraction as sign-off's
(same rules and via resistances, equal net by net). The run did not reach
GDS, because detailed routing was stopped for its memory (see below), so
there is no sign-off run on the result.

Cause
-----

- Setup. The tag write buffer's single gate over 882 flops clocks
  ``buffer_set`` at 604 ps against a mean of 494 ps, and the path from it
  runs through the set compare, a 61-load buffer and the bypass select into
  ``u_tag_array/error[7]`` (-209.7 ps). Two long nets on it, into
  ``place17271`` and from the 61-load ``place17268``, cost 104 and 185 ps.
- Hold. The tag write buffer's late clock also captures the scan inputs of
  ``buffer_row`` 86 ps after their launching ``entries`` flops (-48.4 ps at
  FF on ``buffer_row[634]/SI``).
- Clock-pin slew. A few leaf nets run 40 to 50 um from their buffer to a
  lone flop. ``clknet_leaf_48`` of the memory queue's line slot 1 drives
  ``stored[157]`` 52 um west and ``stored[291]`` 51 um east, and its wire
  alone gives 109.0 ps at typical. The eight pins over 60 ps at typical are
  ``stored[157]``, ``stored_data[1628]`` and ``stored_data[2338]`` of the
  response queue, ``q[53]`` of fill entry 0, ``l2_same_tag`` and
  ``set_ages[11]``, ``[13]`` and ``[19]``.
- Slew. Long single-load nets left by placement's repair, such as
  ``net6516`` from ``wire6573`` to ``place21466`` (162 um, 503 ps at SS).

Fix
---

The stage is the ECO recipe of the flow on a routed block:

- fillers removed, ``global_route -start_incremental`` with the flow's layer
  adjustments;
- a ``BUFx4_ASAP7_75t_L`` beside each flop whose clock pin is over 55 ps at
  typical (23 flops), so that its leaf wire ends at a buffer input;
- ``repair_design`` with 10% slew and capacitance margin;
- setup repair on 20% of the violating endpoints, at most 500 moves;
- hold repair with 5 ps margin, capped at 1% of the cells, then up to three
  rounds of a ``BUFx2_ASAP7_75t_R`` at each endpoint still under 5 ps;
- every unchanged cell locked around ``detailed_placement``;
- the wire of each net whose pins changed, or that reaches a changed cell
  or a cell within 1 um of one, destroyed, then
  ``global_route -end_incremental`` and ``6_0_eco.odb``;
- detailed routing, fill and ``global_connect`` in a session of their own
  (``6_1_fill.odb``), then the flow's ``do-6_report do-gds``.

The repair moves, from the stage's log:

================================  ==========================================
step                              change
================================  ==========================================
clock-pin slew                    23 buffers
slew and capacitance              41 buffers and 3 resized cells on 55 nets
setup                             546 resized (118 up, 428 Vt swaps),
                                  52 pin swaps, 8 clones
hold repair                       897 buffers, stopped at the cap (RSZ-0060)
hold rounds                       99, 19 and 10 buffers
legalized                         1,548 cells, at most 18.1 um
nets drawn again                  17,807
================================  ==========================================

Hold repair stayed at -30.3 ps on ``u_tag_array/buffer_row[634]/SI`` from
its tenth move on, whatever it added. With 15 ps of margin it had added
2,072 buffers with that endpoint unchanged, so that trial was stopped. The
three rounds at the endpoints took the worst hold to +3.2 ps.

Results
-------

Figures of the ECO session, with the flow's SDC. Before repair every net
has its extracted parasitics. After repair the changed nets have only a
wire-load estimate (EST-0027), so those figures are estimates that the
routed database must confirm.

========================  ==================  ==========================
figure                    before (SPEF)       after repair (estimate)
========================  ==================  ==========================
setup, SS                 -209.7 ps           -67.3 ps
setup TNS, SS             -54.55 ns           -2.76 ns
setup, TT                 -43.7 ps            -10.9 ps
setup, FF                 +2.1 ps             +22.7 ps
hold, FF                  -48.4 ps            +3.2 ps
hold, SS                  -28.7 ps            +7.0 ps
hold, TT                  -42.1 ps            +9.8 ps
slew violations           55                  17
clock pins over 60 ps     8 (109.0 ps)        not measured
========================  ==================  ==========================

The before column equals the sign-off run's figures within 4 ps (sign-off:
setup -209.7 ps at SS, -46.5 ps at TT, -1.5 ps at FF, hold -48.4 ps at FF).
After repair the worst setup endpoint is ``u_entries/g_fill[1].u_entry/q[411]``
and 193 endpoints still miss, against 1,025 before. The tag write buffer's path
had dropped to -126 ps within the first ten moves, by sizing alone, and is
no longer the worst. Its late gated clock is unchanged.

Detailed routing, not finished
------------------------------

The first routing attempt drew only the nets whose pins or cells changed
(2,153 nets). Eight minutes into the first iteration it reported::

   [ERROR DRT-1231] Pin u_response_queue/stored_data\[1909\]$_DFF_P_/D does not have access point

on a flop that the ECO had not touched. Its memory had reached 37.6 GB
when it was ended. The second attempt also drew
the nets of every cell within 1 um of a changed cell. It passed that point
without the error, but its memory grew with its progress as in the flow's
own routing of this bank (33.9 GB at the end of the first iteration):

================  =========  ========
first iteration   elapsed    memory
================  =========  ========
10%               4.6 min    13.8 GB
20%               9.4 min    25.0 GB
================  =========  ========

It was stopped at 31.8 GB, because this machine was shared with a run of
the top level and the bank's runs are held to about 20 GB. Routing at 4
threads does not fit that allowance, and the flow's own routing of this
bank, at 8 threads, had peaked at 38.4 GB. ``6_0_eco.odb`` (globally
routed ECO database) is the last one written. Nothing was run on it after
that.

Detailed routing, third attempt
-------------------------------

``make -f flow/orfs.mk bank-eco-route`` ran again from ``6_0_eco.odb`` on
8 threads with the machine otherwise nearly idle. Its first iteration took
30 minutes and peaked at 37.8 GB, and the second iteration stopped the
session at 20% with ``DRT-1231`` (``Pin u_entries/g_request[1].data[290]$_DFF_P_/D
does not have access point``), at 4,440 violations, after 83 minutes in all.
The error does end the run on this router. Destroying the wires of the
nets on that pin as well, as the ECO recipe for a routed block suggests,
was not tried, so the ECO variant still has no GDS.

Detailed routing, full reroute
------------------------------

``flow/llc_bank/eco_route.tcl`` now destroys every signal wire of
``6_0_eco.odb`` and routes the bank anew: a global route with the bank's
layer adjustments, then detailed routing (8 threads, 8 iterations), fill and
``global_connect``. The router computes access points only for the pins of
the nets that it draws, and its later iterations rip up old nets near a
violation, which is where both earlier attempts stopped.

=============================  ===========================================
figure                         this run
=============================  ===========================================
global route                   no overflow (M2 39.4%, M6 23.8% used)
violations by iteration        41,742, 9,167, 7,008 ... 6, 5, 5
detailed routing               1 h 46 min, peak 39.2 GB
violations left                5, at the pins of ``u_tag_array``'s macro 0
                               (3 shorts on M3 to M5, 2 spacing on M2, M3)
flow's final report            setup -119.1 ps, TNS -18.5 ns, 675 setup
                               and 135 hold endpoints, 79 slew violations
=============================  ===========================================

The final report and GDS were written (``eco/6_final``), with the five
violations in it.

A stage of its own, ``flow/llc_bank/eco_route_clean.tcl`` (``make -f
flow/orfs.mk bank-eco-clean``), destroys the wires of every signal net that
the router's report names and routes again, up to three rounds. Its first
run stopped on its own bad input: the report keeps the database's escaped
brackets, and the script had removed them, so it named a net that was not
in the database. With that fixed, the router drew the five nets again from
the routed database and stopped at 90% of its first iteration, after 17
minutes, on ``DRT-1231`` at ``u_set_state/set_ages[677]$_DFF_P_/SE``, a pin
of the scan enable's net, which the ECO had not touched. The
database with five violations stands.

Whole sign-off run, cut off
---------------------------

``signoff run signoff/llc_bank.toml -j 8`` on ``eco/6_final``, the five
violations in it, was cut off when its machine stopped, and its folder and
log were lost with the build. Of the checks it had finished, lock, size,
placement, structure, design, grid, crossings, parasitics, corners, equiv,
bench, rtl, coverage, exceptions, constrained, sdc, gatesim, power, macros
and ir passed; lvs failed on two shorts (``VSS`` to
``u_tag_array/read_data[0]``, and a net to ``read_data[10]`` and
``read_data[1]`` of the same macro) and drc on three of its four parts.
Slack, clocks, electrical, routing, antenna and record had not reported.

Since the ECO's GDS fails LVS, the sign-off build (``make signoff``) now
takes the flow's routed bank, which passed DRC and LVS
(*Bank fourth pass: clock gates off the request ports*), and the ECO stays
a stage of its own (``make -f flow/orfs.mk bank-eco``).

What was not run
----------------

- A cleaning round that also destroys the scan enable's wires, which the
  second ``DRT-1231`` names.
- The scan shift simulation, target check and views of the ECO'd bank.
