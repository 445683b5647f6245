Global route of the rebuilt top: M7 over the banks
===================================================

The rebuilt top's global route (``runs/llc_rebuild_head_gates.rst``) had
not ended when its session stopped. Started again from its repaired database
(``make -f flow/llc_slice/Makefile grt-route``, 8 threads), it reached its
ninth extra iteration against overflow in 40 minutes and was still in the
router's 3D maze route of that iteration (read in a stack of the running
session) 1 h 55 min in. It wrote its database after 3 h 19 min.

Cause
-----

A copy of the stage without resistance-aware layer assignment and with
two extra iterations (``build/llc_slice_t``, ``grt_diag``) ended in three
minutes with this report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             6143110        960281           15.63%             0 /  2 / 13448
   M5             5113154        843360           16.49%             0 /  1 / 1312
   M7             7070648        514705            7.28%             0 /  1 / 656
   Total         32352637       5966465           18.44%             2 /  4 / 15428

Nearly all of it lay over the upper banks between x = 475 and 735 um, the
full height of the bank row, as vertical congestion of capacity 3 and
usage 4 per cell of the routing grid. Over a bank only M7 is free, and the
vertical demand there went on to M3 and M5, which the bank fills. The nets
are the edge pins' crossings between the north strip and the spine (such as
``net79624`` from ``wire79625`` at the spine's edge to ``output1859`` at the
north edge). The north pins stand on every third M7 track, which is
exactly the capacity that the router counts over a bank once 5% of M7 is
taken, so a crossing that is not straight above its own pin overflows.
Counted from the database, 10 um columns carry up to 55 crossings against
44 to 48 pins, because the pre-route repair's 200 um wire bound put buffers
in the north strip away from their pins' x.

Fix
---

M7 keeps all of its tracks in the top's global route
(``set_global_routing_layer_adjustment M7 0.0``, M4 to M6 stay at 5%). The
same two-iteration copy then ended at:

   M3             6143110        955650           15.56%             0 /  1 / 2296
   M7             8737746        531940            6.09%             0 /  0 /  0
   Total         34019735       5958498           17.51%             3 /  1 / 2310

The 2,296 left on M3 lay in seven columns over the upper banks, each one
net over for the full height, on eight nets. With the stage's ten extra
iterations the copy ended with no overflow after its fifth, in 10.7
minutes of routing, at -277.3 ps setup and -45.2 ps hold with global-route
parasitics (no resistance-aware assignment, so the setup figure is not the
stage's).

The stage itself (``make -f flow/llc_slice/Makefile grt-route``, 8
threads, resistance-aware assignment) then ran on the same repaired
database, with M7 kept whole:

=============================  ==================  ==================
figure                         upper-layer route   this route
=============================  ==================  ==================
overflow                       0                   0
global routing                 -                   64 min
setup, SS                      -84.4 ps            -100.3 ps
setup TNS, SS                  -21.7 ns            -84.6 ns
hold                           -31.2 ps            -10.0 ps
=============================  ==================  ==================

The figures are the flow's estimate with global-route parasitics. The
upper-layer route is the one of ``runs/llc_slice_upper_layers.rst``, on
the RTL before the head register's gates. This database is kept as
``5_1_grt_m7.odb`` in ``build/llc_slice`` and has not been routed in detail.

The first run of the stage, with 5% of M7 taken, wrote ``5_1_grt.odb``
six minutes before it was to be stopped as not converging, and the flow's
detailed routing started on it from a chain of steps that had been left
waiting. Its log was overwritten by the second run, so its final
overflow was not read. That detailed route is recorded in
``runs/llc_slice_rebuilt_route.rst``.

What was not run
----------------

- Spreading the north pins to every fourth track, which leaves room for
  crossings that are not straight but needs a new placement.
