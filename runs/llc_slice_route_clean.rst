The top along make signoff's own path, and the short that its router left
========================================================================

``make signoff`` builds the top's tree stage on the routed bank's views
and runs the top's flow at 8 threads up to the global route, where the
builds of *Both levels again from an empty build, with the
remote-register branches* ran the tree stage on the bank's tree-stage
views. Its build of ``1d4d07f`` failed the top's routing and LVS checks on
one short. This build follows the same path on the flow of ``03d9b7e``,
which differs from ``1d4d07f`` only by the route-clean step after
detailed routing, from an empty build folder.

Bank
----

``make bank-gds NUM_CORES=8`` took 2 h 49 min. Its detailed routing went
from 42,108 violations to none in its eighth iteration (1 h 38 min, peak
38.4 GB), as in every earlier build of the bank.

Top up to the global route
--------------------------

``make slice-gds NUM_CORES=8`` (the target that ``make signoff`` runs)
repeated the figures of the earlier build on the routed bank's views
(the first column of the table in *Both levels again from an empty
build*):

======================================  ==============
figure (SS, from the flow's logs)       this build
======================================  ==============
setup after the tree, before repair     -1,046.9 ps
setup at the end of the tree stage      -271.6 ps
hold at the end of the tree stage       +9.6 ps
hold buffers in the tree stage          4,547
long wires split before the route       748
buffers of that repair                  1,594
setup with global-route parasitics      -96.6 ps
hold with global-route parasitics       -10.2 ps
======================================  ==============

Detailed routing
----------------

At 12 threads the router went from 47,585 violations after its first
iteration through 9,624, 6,978, 339, 46, 28, 27 and 27 to 2 after the
ninth, and stayed at 2 or 3 up to its twentieth, the last that the
configuration allows (1 h 46 min, peak 27.9 GB). Its report
(``5_route_drc.rpt``) lists one short as two markers::

   violation type: Short
           srcs: inst:u_bank_4 net:rsp_data[19]
           bbox = (629.1840, 311.1680) - (629.2270, 311.2000) on Layer M6
   violation type: Short
           srcs: net:VSS net:rsp_data[19]
           bbox = (629.1840, 311.1680) - (629.2270, 311.2000) on Layer M6

These are the place and the nets of the failed routing and LVS items of
``1d4d07f``'s build, so this build repeats that route.

Where the short lies: ``u_bank_4`` (column 2, north row, mirrored about
its vertical axis) spans x = 628.104 to 929.640 um and y = 298.850 to
485.690 um in the global-route database. The bank's abstract
(``write_abstract_lef -bloat_occupied_layers``) obstructs M1 to M6 only
over its core, which starts 1.08 um inside its outline, so a 1.08 um strip
along each vertical edge (here x = 628.104 to 629.184 um) is free to the
top's router; the bank's GDS has no shape in those strips (a KLayout count
of every layer there found only the boundary layer). The bank's M6 supply
straps, its pins, run across the core and end at the strip.
``rsp_data[19]`` runs from a buffer in the spine at (646.3, 295.9) um to
its pin on the north edge at x = 645.9 um, and the router took part of it
through the strip: the V6 from the strip's M6 up to an M7 track at
x = 629.2 um overlaps the end of the VSS strap at y = 311.2 um by 43 nm
(the marker's box).

Route-clean
-----------

The route-clean step (``flow/llc_slice/route_clean.tcl``) read the
report, destroyed the wire of ``rsp_data[19]``, the one signal net it
names, and ran the router again with the flow's settings.

Its first round (iteration 1 at 17 violations, then 2 from iteration 2
on) drew the same short again, at the same box, so a reroute alone does
not clear it. The step now also puts a routing obstruction over each
supply short's marker, 0.2 um wider on every side, for its rounds, and
removes it after them. That form was started on this build's router
database and had reached its second iteration (15 violations) when the
session's time ran out; it gave no result. On the flow's small example
design it parsed a report of three markers into one keep-out on M2 and
destroyed the three named nets; that run's end was not read either.
Neither the routing nor the LVS check was run on this build.

The top's global route now obstructs the banks' free edge strips on M1 to
M6; the build of *The top with the banks' edge strips obstructed, along
make signoff's path* ended detailed routing with no violation, and its
routing and LVS checks passed.
