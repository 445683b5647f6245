Both levels again from an empty build, with the remote-register branches
========================================================================

The build folder with the top's remote-register branches and its detailed
route (*Detailed route of the rebuilt top*) was lost with its machine, so
both levels were built again on the RTL of ``03f6bee`` and the flow of
``4a7abfa``, from a checkout of ``73aa060``.

Bank
----

``make bank-gds NUM_CORES=8`` rebuilt the bank in 2 h 34 min. Its detailed
routing started at 42,108 violations and ended with none, as before, in
1 h 24 min (peak 37.4 GB). The whole sign-off run
(``signoff run signoff/llc_bank.toml -j 8``, ``build/signoff/llc_bank``,
36 minutes) ended SIGNOFF OPEN with 25 checks passed and slack, clocks and
electrical open, with the figures of the earlier builds::

   figures: ... synth_cells=68336 ... power_mw=72.388 period_ns=1.176 setup_slack_ns=-0.20968 hold_slack_ns=-0.048376 ...
   SIGNOFF OPEN llc_bank (not signed off): 25 passed; open: slack, clocks, electrical

Its static drop is again 1.13% (7.9 mV).

Top
---

The top ran from synthesis through its tree stage on views written from
the bank's tree-stage database (``make bank-views`` into
``build/llc_bank/abstract_cts``, with ``BANK_ABSTRACT`` pointing there),
so that it could start while the bank was routed, and from the global
route on with the routed bank's views. The tree with branches of
*Remote registers on branches of their own* ran on views of the routed
bank before, so the two builds differ from the tree stage on.

======================================  ==============  ==============
figure (SS)                             earlier build   this build
======================================  ==============  ==============
bank views up to the tree stage         routed bank     bank's tree
                                                        stage
synthesis, cells                        -               38,141
setup after the tree, before repair     -1,046.9 ps     -1,020.5 ps
setup at the end of the tree stage      -271.6 ps       -270.6 ps
hold at the end of the tree stage       +9.6 ps         +3.4 ps
hold buffers in the tree stage          4,547           5,749
long wires split before the route       748             908
buffers of that repair                  1,594           1,784
global-route overflow                   0               0
setup with global-route parasitics      -96.6 ps        -108.3 ps
setup TNS                               -69.8 ns        -99.3 ns
hold with global-route parasitics       -10.2 ps        -18.1 ps
======================================  ==============  ==============

The global-route stage's setup repair began on a request port into the
bus header registers (``bus_header[45]``) and ended on the enable of a
memory-side output entry's clock gate. The bank's tree-stage views make the top's tree stage
repair 1,200 more hold buffers, and the global-route stage on the routed
views then starts at -12.4 ps hold.

Routed top
----------

The top's detailed routing (``make -f flow/llc_slice/Makefile
NUM_CORES=12 finish``) started on this global route with no overflow and
ended with no violation after 2 h 2 min (peak 25.5 GB), through 48,507, 9,656, 6,495,
423, 39, 25, 19 and 19 violations. Its GDS is
``runs/llc_slice_rebuilt_routed.png`` (``scripts/gds_picture.py``).
``signoff run signoff/llc_slice.toml --only slack,electrical,clocks -j 8``
(``build/signoff/slice_timing``) and ``--only routing,lvs -j 6``
(``build/signoff/slice_route``) ran on it:

=============================  ===================  ===================
figure                         upper-layer top      this top
=============================  ===================  ===================
setup, SS, func                -250.0 ps            -240.9 ps
endpoints missing setup        2,620                5,518
setup TNS                      -185.7 ns            -367.4 ns
outputs, setup                 -106.2 ps            -107.2 ps
hold, FF, func                 -27.2 ps             -33.5 ps
hold, SS, shift                -                    -40.3 ps
port registers' clock skew     232.5 ps             111.1 ps
port registers over 58.8 ps    334                  302
pins over the slew limit, SS   626                  635
router violations              8                    0
LVS                            2 shorts             passed
=============================  ===================  ===================

The worst setup path is no longer a gate enable but the bus: the hub's
``bus_byte_en[42]`` register into ``u_bank_6``'s pin, 862 ps through ten
buffers along one route from the spine, the last three of them BUFx3 and
BUFx2 placement buffers driving 22 to 32 fF at up to 156 ps of slew. The
global route had read -108.3 ps, so the routed parasitics of these long
bus wires cost about 130 ps more than its estimate. The worst hold paths
are ``req_valid`` into the hub's input register and a bank's ``rsp_data``
into the response arbiter. The worst port register is a response
arbiter register clocked 111 ps after the mean; the branches took the
skew from 232.5 to 111.1 ps but the limit is 58.8 ps. The slew misses
are long wires again (``wire87603/A``, 786 ps).

The routing check passed as well (50 minutes), and LVS passed, so the
``llc_slice:routing`` and ``llc_slice:lvs`` rows are removed.

The project's own checks on the routed levels:

- ``make scan-shift``: SCAN SHIFT PASS, 56 bank chains and 484 slice
  chains (the top's 36 and the banks' 448 through it), 266 to 288 flops.
- ``make check-targets``: both levels pass (outline 2.499:1, channels
  9.98 to 10.01 um, SLVT 15.4% at the top and 19.2% in the bank, chains
  of at most 288 flops).
- ``make ir-top``: 0.33% on VDD (2.34 mV at ``wire78714``) and 0.54% on
  VSS (3.81 mV at ``wire79645``), both under 1.0%.
- ``make flat-timing`` (4 threads) misses, as on the upper-layer top::

     SUMMARY slow  func  setup WNS -304.8 TNS -1746098.5 violations 21321, hold WNS -52.0 TNS -7561.0 violations 539, MISS (599.9 s)
     SUMMARY slow  shift setup WNS 0.0 TNS 0.0 violations 0, hold WNS -15.1 TNS -66.8 violations 9, MISS (451.9 s)
     SUMMARY fast  func  setup WNS 0.0 TNS 0.0 violations 0, hold WNS -47.9 TNS -27524.3 violations 3441, MISS (524.6 s)
     SUMMARY fast  shift setup WNS 0.0 TNS 0.0 violations 0, hold WNS -19.9 TNS -116.7 violations 13, MISS (405.5 s)

Not run on this top: the whole ``signoff`` run (drc, ir, equivalence,
gate-level simulation and the rest).
