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

The top's detailed routing (``make -f flow/llc_slice/Makefile
NUM_CORES=12 finish``) started on this global route with no overflow.
