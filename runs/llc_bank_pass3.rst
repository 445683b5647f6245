Bank third pass: outline for 52% and clock gate copies
======================================================

The second routed pass (*Bank routing, second pass*) ended at 54.3%
utilization, against 52% +- 2, with 263 pins over the 320 ps slew limit
and setup missed on the request entries' clock-gate enables. The build
folder of that pass did not survive, so the bank was built again from
synthesis (``build/llc_bank``), with three changes.

Outline
-------

The routed cells took 12,725 um2, where the floorplan had planned the
synthesized cells and scan with 5% growth. The growth allowance
(``LLC_CELL_GROWTH``) is now 1.16, which sizes the core for that area::

   macros 15987 um2, cells 12333 um2 (9506 synthesized, 15445 flops to scan, growth 1.16), taps about 240 um2
   die 301.104 x 186.840 um, core 55209 um2, utilization 51.7%, far row channels 24.62 um

``scripts/check_floorplan.py`` held the placed bank to 52% with the cells
as placed, which a core sized for the routed area cannot meet. It now
counts the placed standard cells with the flow's growth allowance and
prints both figures. On this run's global placement::

   ok   utilization            52.9% of 55209 um2 with the cells grown by 1.16 (49.6% as placed; target 52% +- 2)

With a copy of the settings that gives 1.40 it fails, as it should::

   FAIL utilization            57.8% of 55209 um2 with the cells grown by 1.40 (49.6% as placed; target 52% +- 2)

Slew repair in the tree stage
-----------------------------

The repair after global routing is skipped in both levels, so placement's
repair was the last one on slew. The tree stage's hooks now run
``repair_design`` with 20% slew and capacitance margin before timing
repair. Its effect on the routed slew is not measured yet.

Clock gate copies, tried and dropped
------------------------------------

Synthesis gives each enable one clock gate. In the bank the tag array's
gate clocks 882 flops, the data array's, the fill entries' and the queue
entries' 512 to 576, and each request entry's header gate 115. We tried
splitting every gate with more than 48 sinks before the tree, the sinks
cut in two along the longer side of their box until each group held 48 or
fewer, with a copy of the gate at each group's centre (354 gates became
565). The aim was a gate clocked close to its flops, so that an enable
keeps more of the cycle, and a shallower gated branch at the top.

The tree stage on the same placed database gave:

==============================  ===================  ===================
figure (flow, SS, placement)    second pass          with copies
==============================  ===================  ===================
setup WNS after repair          -218.1 ps            -613.9 ps
hold buffers                    2,438                4,074
hold after repair               +8.1 ps              +5.1 ps
SLVT share                      24.1%                24.3%
==============================  ===================  ===================

The worst path runs from ``req_valid`` to a copy's enable::

   472.1  472.1   clock network delay (propagated)
   764.4 1236.5 v input external delay
   191.8 1474.0 v input1029/Y (BUFx12f_ASAP7_75t_SL)
   121.3 1854.6 v u_entries/place18497/Y (BUFx12f_ASAP7_75t_SL)
    44.6 1937.1 v u_entries/g_request[0].u_header_gate/u_cell_clone2/ENA (ICGx1_ASAP7_75t_R)
   257.4 1433.4   clock network delay (propagated)
                  ...
  -613.9          slack (VIOLATED)

The copies were still clocked at 257 ps, as far ahead of the 472 ps mean
as the single gate had been, because the tree builder hangs a gate's clock
pin on the root tree and builds the gated branch below it. Spreading the
copies over the bank only lengthened the enable nets, which now cross the
block from the request port. The copies were taken out of both levels (the trial's script and hooks
stand in the commit before the one that adds this record).
A gate's clock arrival has to be set by the tree (a later tap for the
gate) rather than by its place.

Tree stage without copies
-------------------------

Run again without the copies on the same placed database, the tree stage
ended far behind the second pass:

==============================  ===================  ===================
figure (flow, SS, placement)    second pass          third pass
==============================  ===================  ===================
mean register clock arrival     470 ps               491.7 ps
setup WNS before repair         -                    -1,023.9 ps
setup WNS after repair          -218.1 ps            -600.8 ps
hold after repair               +8.1 ps              -37.8 ps
hold buffers                    2,438                1,340
SLVT share                      24.1%                23.1%
==============================  ===================  ===================

The worst path is the same as with the copies, from ``req_valid`` to the
header gate of request entry 0, and two wires set it: the port's input
buffer (191.8 ps into an OA211 in the entries) and a placement buffer
ahead of the gates (130.5 ps). The larger core put the entries further
from the south pins than in the second pass. The enable path was already
the bank's worst there (-265.9 ps at sign-off), so it needs its own fix
(the gates' enable logic, or the entries kept at the request pins) before
the bank is routed again. This pass was therefore not routed.

Not run
-------

Global and detailed routing, GDS and the whole sign-off run were not run
on this pass. The effect of the tree stage's slew repair on the routed
slew is not known.
