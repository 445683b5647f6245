Slice on the eight-flop clock gates
===================================

The top's request FIFO, fill buffer and memory-side entries now load
through clock gates of eight flops each (``llc_gated_register``, see *Bank
fourth pass: clock gates off the request ports*). The slice was built
again on that RTL (``build/llc_slice``, 4 threads): synthesis on the
bank's placed views, floorplan and placement, then the tree stage on the
views of the bank's tree stage (``build/llc_bank/abstract_cts``).

Placement
---------

``make -f flow/llc_slice/Makefile report-placed`` with the bank's
tree-stage views, SS, placement parasitics, ideal clocks:

============================  ============
figure                        this run
============================  ============
setup WNS                     -544.1 ps
setup TNS                     -343.4 ns
hold                          +37.2 ps
============================  ============

The worst path runs from ``u_bank_7/req_fill_credit`` through five
placement buffers into the fill-credit count and the bus decision of
``u_request_steer`` (-544.1 ps), the finding already listed for the fill
credits. The next, -345.4 ps, is a bus data bit from the hub into
``u_bank_1/req_data[331]``: one BUFx10 drives 188 fF over four bank pins,
with 2,740 ps of slew at the pin. The placed database passed
``scripts/check_floorplan.py`` (36 chains of 275 to 278 flops, 10,005
scan flops).

Tree stage, stopped
-------------------

The tree builder puts clock gates on the macros' tree together with the
banks. With the hub's 904 gates there (912 sinks), the flow's tree stage
gave, as printed by the tree hook (``flow/llc_slice/cts_tree.tcl``), both
corners loaded:

==================================  =====================  ====================
figure                              default clustering     macro clusters of 10
                                    (4 sinks, 603 um)      within 50 um
==================================  =====================  ====================
delay buffers inserted              697                    478
mean register clock arrival         1,178.4 ps             1,318.7 ps
arrival printed at the bank pins    2,663 to 2,696 ps      2,918 to 2,999 ps
setup WNS before repair             -950.9 ps              -1,010.1 ps
hold WNS before repair              -143.5 ps              -239.7 ps
==================================  =====================  ====================

``report_clock_skew`` gave a target latency of -562 ps and -684 ps at
``u_bank_7/clk`` in the two runs. Both were stopped during repair, and the
second setting was not kept.

The bank-pin figures printed by the hook are not the pins' clock arrival.
Walking the clock net back from the pins on the second run's database, in
a session of its own with only the slow corner and the bank's tree-stage
view loaded, gave 656.8 ps at the driver of ``u_bank_0/clk`` and 679.8 ps
at that of ``u_bank_7/clk``: the clock mux (160.4 ps), twelve BUFx12
levels of the macros' H-tree (to about 580 ps) and two or three buffers
that the tree's wire repair added. With the bank's insertion of 517 to
572 ps from its view, the banks' registers sit near 1,200 ps, which is
where the tree builder's latency balancing put the hub's registers. The
earlier tree stage with 20 macro-tree sinks (``build/slice_d``, *Slice
global routing over the banks*) had a hub mean of 1,110 ps.

The failing endpoints of the second run's database before repair, grouped
(same session, SS, placement parasitics, the bank's tree-stage view):

=========  =========  ==============================================
endpoints  worst      where
=========  =========  ==============================================
33         -1,010 ps  ``scan_out`` ports
570-658    -590 to    pins of ``u_bank_0``, ``u_bank_1``,
each       -700 ps    ``u_bank_6`` and ``u_bank_7``
8 to 64    -472 to    the configuration decoder's guides and state
           -580 ps
640        -529 to    the hub's bus registers (``bus_header``,
           -548 ps    ``bus_data``, ``bus_byte_en``)
288        -432 ps    the memory-side output entries' gate enables
2,264      -235 ps    the memory-side output entries' flops
=========  =========  ==============================================

Paths into the bank pins and out to the scan ports lose most: the hub's
registers launch at about 1,300 ps, while the banks' pins capture against
their own insertion from the view. The slice's tree, global and detailed
routing wait for a tree that clocks the hub earlier.
