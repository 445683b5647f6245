Slice on registered bank outputs
================================

The slice was built again (``build/llc_slice``, 4 threads) on the routed
bank's views of ``95d53a1`` (``build/llc_bank/abstract``) after two
changes that *Slice clock trunk to the banks* called for.

Changes
-------

- RTL. The hub registers every bank's ``req_credit``, ``req_fill_credit``,
  ``cfg_idle`` and ``cfg_ready`` before it uses them. A credit is applied
  one cycle after it arrives, the drain is judged three cycles after it
  starts instead of two, and the ports become active one cycle after the
  last ``cfg_ready`` if a bank is later than the release count. This
  breaks the loop from a bank's credit through the bus decision back into
  the banks, which missed two periods by about 390 ps at placement. The
  fill credit alone was registered first: placed WNS went from -398.8 to
  -247.5 ps, and the worst path was then the request credit of
  ``u_bank_7`` into ``bus_data``, so the request credit followed.
- Floorplan (``scripts/floorplan_slice.tcl``). The rows in the channels
  between the columns and in the side margins beside the banks are
  removed (1,386 rows), so that no cell lands where the global route had
  overflowed. Hard placement blockages over the channels were tried first:
  the legalizer could not place 62 repair buffers within its default reach
  of 27 um, and, with a reach of 120 um, failed its row check on the taps
  that the tap stage had put in the blocked channel rows. The reach of 120
  um (``DETAIL_PLACEMENT_ARGS``) stays, for buffers that repair puts over
  the banks.

Function
--------

``signoff run signoff/llc_slice.toml --only
lock,design,bench,coverage,mutants`` on the changed RTL passed: the bench
figures are unchanged (54.422 GB/s of responses and of requests, a hit
latency of 10 cycles), coverage passed, and mutants caught 28 of 30 and 19
of 20 with the same three survivors as before (*Mutant survivors* in the
coverage record). ``make reset-sim`` passed. The port traces against the
commit before the change (``scripts/compare_rtl_traces.sh 1980bd1``) are
listed in the trace record; ``workload`` and ``latency`` are identical,
and the runs that exhaust a bank's entries or write a guide differ.

Placement
---------

SS, placement parasitics, ideal clocks (``make -f flow/llc_slice/Makefile
report-placed``); synthesis gave 39,246 cells.

==========================  ============  ============  ============
figure                      trunk run     fill credit   all four
                                          registered    registered
==========================  ============  ============  ============
setup WNS                   -398.8 ps     -247.5 ps     -225.9 ps
setup TNS                   -252.8 ns     -157.8 ns     -93.1 ns
hold                        +39.6 ps      +39.3 ps      +39.8 ps
==========================  ============  ============  ============

The worst paths now start at the request ports: ``req_valid`` at its 470
ps budget crosses the north bank row to the hub (193 ps of wire with the
platform's average wire resistance, which is 2.6 times M7's) and then
goes through the bypass decision into ``bus_byte_en``.

.. figure:: llc_slice_rows.png

   The placed slice (``scripts/picture_slice.py`` on ``3_place.def``): no
   cell in the channels, the hub in the spine, port buffers in the strips
   at the north and south edges.

Clock tree
----------

``make -f flow/llc_slice/Makefile cts``, with setup repair after the tree
now bounded to 150 moves (``LLC_SETUP_REPAIR_ARGS``):

==============================================  =============
figure                                          this run
==============================================  =============
hub's mean register clock arrival, own tree     584.7 ps
worst into / out of the banks, round 0          +296.8 / -631.0 ps
round 1, hub 350 ps later                       -34.1 / -335.3 ps
round 2, hub 151 ps later again                 -174.8 / -209.7 ps
hub's mean register clock arrival, final        1,042.8 ps
setup WNS before repair (SDC read again)        -1,066.6 ps
slew and capacitance repairs                    2,846 buffers in 2,223 nets
setup repair (150 moves)                        -163.7 ps, 1,906 endpoints
hold buffers                                    5,249
setup WNS / TNS after repair                    -164.8 ps / -147.0 ns
hold WNS after repair                           +9.3 ps
SLVT share                                      16.7% (12,295 of 73,701)
==============================================  =============

Before repair, the worst endpoints were the top's ``scan_out`` ports in
``func`` (one flop driving 100 fF to its edge pin) and the request ports
into ``bus_data``; after it, ``mem_ready`` into the gates of the memory
output's entries.

Global route
------------

``make -f flow/llc_slice/Makefile grt`` (4 threads, 41 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             5556558       1741421           31.34%             1 /  0 /  1
   M4             5652195       1377762           24.38%             1 /  0 /  4
   M6             3712100        558100           15.03%             1 /  0 /  6
   M7             7070648        331215            4.68%             0 /  0 /  0
   Total         33953331       6075966           17.90%             3 /  0 / 11

The overflow fell from 4,681 to 11. With global-route parasitics the stage
read -460.8 ps setup, -466.2 ns TNS and -73.8 ps hold at SS. The worst path
(``build/diag`` session on ``5_1_grt.odb``) is electrical: a ``BUFx2`` hold
buffer that the tree stage put at ``req_data[200]`` drives the 65 fF wire
across the bank to the hub, with 500 ps of slew and 698 ps on the wire.
The next endpoints are the request ports into ``bus_data`` and
``in_data`` and the bus into ``u_bank_6`` and ``u_bank_7``. The flow's own
global-route stage repairs on the routes' parasitics, and the slice's stage
did not; it now does (``LLC_GRT_REPAIR``): slew and capacitance, setup
within the same bound, and hold, each with legalization and an incremental
reroute. Detailed routing was not started.

The first run with that repair called ``repair_design`` after
``global_route -start_incremental``; it had not left its first iteration
after 35 minutes and was stopped, so it gave no figures. The repairs now
run before the incremental reroute starts, in the order of the flow's own
global-route stage.
