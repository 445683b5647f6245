The top with the banks' edge strips obstructed, along make signoff's path
=========================================================================

The bank's abstract (``write_abstract_lef -bloat_occupied_layers``)
obstructs M1 to M6 over the bank's core only, which starts 1.08 um inside
its outline, so a 1.08 um strip along each vertical edge of every bank is
free to the top's router. The bank's M6 supply straps, its pins, end at
that strip. The top's global route now obstructs, for each bank and each of
M1 to M6, every part of the outline that the abstract leaves free
(``flow/llc_slice/bank_edge_strips.tcl``, sourced by
``flow/llc_slice/global_route.tcl`` after the stage's repair and before
the route). The obstructions stay in the database, so detailed routing
and the route-clean step keep out of the strips as well.

``make edge-strips-test`` (part of ``make test``) runs the script on
``tests/cases/bank_edge_strips``, a 20 x 10 um block placed R0, MY and MX:
with its pins clear of the free parts it writes 36 obstructions at the
mirrored places; with one pin moved into a strip it stops with "pin a of
blk lies in a free part of its abstract on M5". With the pin check turned
into a message, in a copy of the script, the target failed.

Build
-----

The bank and the top up to the global-route repair are the build of
*The top along make signoff's own path, and the short that its router
left* (``make bank-gds NUM_CORES=8``, ``make slice-gds NUM_CORES=8`` on
the flow of ``03d9b7e``); the stages up to that repair are unchanged
since. On the flow of ``43ece61``:

``make -f flow/llc_slice/Makefile NUM_CORES=8 grt-route`` (the global
route alone, on the stage's repaired database ``5_1_grt_repaired.odb``)
wrote 96 obstructions (8 banks, 6 layers, 2 strips) and routed in
41 min 37 s:

=================================================  ===============
figure (from the stage's log)                      this build
=================================================  ===============
overflow after the route                           0
setup, SS, global-route parasitics                 -96.98 ps
hold, SS, global-route parasitics                  -9.09 ps
global-route guides (none on M8)                   899,470
=================================================  ===============

The same stage of the build without the obstructions read -96.6 ps and
-10.2 ps.

``make -f flow/llc_slice/Makefile NUM_CORES=12 finish``: the router went
through 47,373, 9,905, 6,993, 332, 55, 43, 26 and 26 violations to none
after its ninth iteration (1 h 27 min, peak 26.5 GB, 3,420,982 um of
wire). Route-clean read a report with no violation and left the database
as it was ("routing violations left: 0"). Fill, the final report and the
GDS followed. The GDS is ``runs/llc_slice_edge_strips.png``
(``scripts/gds_picture.py``, 1600 x 700).

Sign-off
--------

``signoff run signoff/llc_slice.toml --only routing,lvs -j 6``
(``build/signoff/slice_route``), with the pending rows for the top's
routing and LVS still in place: every item of both checks passed except
the pending item, which failed because nothing failed under either row
("nothing fails under the pending row llc_slice:routing: remove the
row", the same for ``llc_slice:lvs``). Routing took 2,188 s and read
3.4237e+06 um of wire; LVS took 1,023 s, with the command's notes that
the kit has no LVS deck (the GDS's metal and vias traced to the cells'
pins) and that the banks are traced to their pins and not inside.

Both rows were then removed from ``signoff/pending``, and the same
command ran again (``build/signoff/slice_route2``):

::

   PASS  lvs          7 of 7 items passed, 1008 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: llc_bank
   PASS  routing      6 of 6 items passed, 2167 s
   figures: wire_length_um=3.4237e+06
   SIGNOFF PARTIAL llc_slice (not signed off): 2 passed; not run: lock, design, ...

Not run on this build: the rest of ``signoff`` (slack, clocks,
electrical, drc, IR and the others), the scan shift simulation, flat
timing and the target script. The figures for those in the README and
``signoff/pending`` are from the earlier routed top of *Both levels again
from an empty build, with the remote-register branches*.
