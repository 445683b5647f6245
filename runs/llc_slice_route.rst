Slice global routing over the banks
===================================

The slice's first global route after the tree (``build/slice_c``, see
*Slice placement with late selects and edge buffers*) ended with 241,985
overflows, M3 and M5 over the north banks and at the hub. We read the
congestion report and the guides, found the cause in how the global
router models the banks, and routed the same tree database again with the
fix.

Cause
-----

The banks' abstract obstructs M1 to M6 over the whole block, so over the
banks only M7 is open to the top. The router's resource table gave M7 the
same share of its tracks as M2 to M6, about 24%, which is what lies
outside the banks::

   Layer     Direction    Original Resources
   M3         Vertical      7773899
   M5         Vertical      5746161
   M7         Vertical      4003642

With M7 as the top routing layer, the router takes M7 above a block that
fills M6 as unreachable, since no via could leave it, and blocks it. A
straight M7 route over the bank needs no via there. The request and
response buses from the north edge therefore crossed the north banks on M3
and M5, where every track is an overflow. The guide of ``rsp_data[300]``,
for one, runs on M5 from the spine at y = 285 um to the north margin at
y = 484 um over ``u_bank_5``.

We confirmed it on the same database with all nets removed but the 1,024
request and response data nets, in scratch sessions:

==============================================  ===================  ========
variant                                         M7 resources         overflow
==============================================  ===================  ========
as built                                        4,003,642            29,532
power straps removed                            4,537,314            -
bank obstruction on M6 removed                  4,003,642            -
M8 in the router's range                        8,409,688            0
M8 in range, obstructed over the whole die      8,409,688            0, no M8 guide
==============================================  ===================  ========

Fix
---

The slice's own global-route stage (``flow/llc_slice/global_route.tcl``)
now puts M8 in the router's range with an obstruction over the whole die,
checks that no guide lies on M8, and removes the obstruction and restores
M2 to M7 before the database is written. Detailed routing keeps M7 as its
top layer.

Results
-------

Global routes of ``build/slice_c/results/asap7/llc_slice/base/4_cts.odb``,
10 congestion iterations:

=======================================  ========  ========  ========  ========
run                                      M2        M4        M6        total
=======================================  ========  ========  ========  ========
first route, 25% reserve                 3,648     2,513     638       241,985
over the banks, 25% reserve              1,315     1,536     3,221     6,271
over the banks, 15% on M2-M3, 5% above   40        0         12        52
=======================================  ========  ========  ========  ========

The first row also had 203,635 overflows on M3 and 28,595 on M5, and the
second 94 and 57. The overflow left in the second row lies in the hub at
mid-width, where every bus of the slice meets, and along the channel
between the middle columns. The reserve of the third row is the bank's
(see *Bank routing, second pass*).

Tree stage with chains by clock leaf
------------------------------------

``build/slice_d`` took ``build/slice_c``'s ``3_place.odb`` through the tree
stage again, with the chains dealt by clock leaf (see *Bank routing, second
pass*) and the bank's views from its own tree stage
(``build/bank_c/abstract_cts``), on 6 threads in 54 minutes. The first run
of this stage carried the regroup's wrong chain-end buffers and was
discarded. The figures are the flow's own, with both corners loaded and
placement parasitics:

=================================  ==============  ==============
figure                             build/slice_c   build/slice_d
=================================  ==============  ==============
hops between clock leaves          8,355           1,035
hold buffers                       12,204          16,187
setup WNS after repair             -286 ps         -346.1 ps
worst hold after repair            -215.5 ps       -33.2 ps
SLVT share                         16.7%           15.8%
mean register clock arrival, SS    1,109 ps        1,110.2 ps
=================================  ==============  ==============

Fewer hops did not mean fewer hold buffers here. Of the 12,588 buffers
named by hold repair in the first ``build/slice_d`` run, 6,338 follow a top
flop's inverter, and most of those reach a bank input through a buffer.
At FF the banks' clock pins are reached at about 434 ps and the top's
registers between 667 and 778 ps, and a bank's clock-to-output arc is
about 349 ps, so a path from a bank into a late top register, or from an
early top register into a bank, needs delay. The top's tree is deep
because its four request FIFO entries, four fill-buffer entries and four
memory-side output entries are each one gated net of 576 or 640 flops,
and the free-running registers get delay buffers to match them.
