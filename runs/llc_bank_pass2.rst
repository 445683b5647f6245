Bank routing, second pass
=========================

The first routing pass (*Bank routing, first pass*) stopped in detailed
routing with 8,796 violations. The bank then stood at 54.7% utilization
after the tree, because hold repair had added 14,566 buffers, and global
routing could only pass with a 5% reserve. Nearly all of those buffers
sat on scan inputs. We changed the chains, rebuilt the tree stage from the
same placed database, and took the result to GDS.

Hold buffers on scan hops
-------------------------

A script on the first pass's ``4_cts.odb`` followed every chain of hold
buffers to its loads:

==========================================  ========  ========
first driver and loads                      buffers   chains
==========================================  ========  ========
flop to a scan input only                   9,285     9,181
flop to a scan input and logic              about 1,700
input port to its buffer                    459       321
everything else                             about 1,000
==========================================  ========  ========

Chains had been dealt by x into stripes and snaked by y, so nearly every
hop joined flops on different clock leaves (13,069 of 15,389 hops). Leaves
behind different clock gates are balanced only coarsely (register skew of
216 ps at SS), so such a hop needs a buffer, while a hop inside one leaf
needs none. The kit's SI hold time lies between -8 and +2 ps, under the
flop's clock-to-output.

``llc_scan_regroup`` (``flow/scan.tcl``) now runs in the tree stage's hook
before repair. It traces each chain from its ``scan_in`` port, groups the
chains' flops by the net on their clock pin, deals whole groups into the
same number of stripes by x, snakes each stripe as before, and stitches the
chains again between their old ports. Buffers that drive nothing after that
are removed. The bank keeps 56 chains of 265 to 287 flops on their far-edge
ports, and hops between leaves fall from 13,069 to 2,089 over 2,145 leaves.
Run again on the pre-repair snapshot, the committed script gives the same
chains, flop for flop, as the run below.

Tree stage
----------

``build/bank_c``, from the first pass's ``3_place.odb`` (RTL ``25e3444``),
8 threads. Figures from ``flow/llc_bank/report_clock_tree.tcl``, one corner
per session, and ``scripts/check_targets.py`` on ``5_1_grt.odb``:

===============================  ==============  ==============
figure                           first pass      second pass
===============================  ==============  ==============
hold buffers                     14,566          7,362
setup WNS, SS                    -220.4 ps       -219.8 ps
worst hold, SS / FF              -75.0 ps        +11.9 / +6.9 ps
mean register clock, SS / FF     470 ps          458.2 / 276.5 ps
register arrivals, SS            -               375.1 to 560.9 ps
SLVT share                       22.1%           24.0%
utilization (cells and macros)   54.7%           54.3%
===============================  ==============  ==============

These are the figures of the stage's first run, whose regroup also moved
ten placement buffers (see *A wrong netlist* below). Run again with the
fixed regroup, hold repair added 2,438 buffers, and the flow's own figures
were -218.1 ps of setup slack, +8.1 ps of hold slack and 24.1% SLVT.

Setup still misses on the request entries' clock-gate enables from the
request ports, as in the first pass.

Global routing
--------------

A flat 15% reserve overflowed by 110 after ten iterations, on M2, M4 and
M6, most of it under the west inner macro next to the south pins, and the
flow's incremental reroute stops on any overflow. Trial routes on the same
database with ten iterations:

==========================================  ========
reserve                                     overflow
==========================================  ========
15% on M2 to M6                             110
15% on M2 and M3, 5% on M4 to M6            0
15% on M2, 5% on M3 to M6                   0
==========================================  ========

The flow now keeps 15% on M2 and M3, where the cells' pins are reached,
and 5% above. The stage ended with no overflow in 518 s.

Detailed routing
----------------

The first detailed route of this pass ran five iterations on 8 threads in
72 minutes, at up to 37 GB:

=========  ==========
iteration  violations
=========  ==========
0          46,713
1          11,039
2          9,576
3          150
4          74
=========  ==========

Iteration 0 left most of its faults on M2, spread over the logic with the
densest bands just below the far row and along the south pins::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4
   EOL                  0   2547      0    828      0    537      0
   Metal Spacing       93   1210      0   2537      0    967      0
   Short                0   5812    299   1745     51   1681     16
   eolKeepOut           0  12078      0   2746      0   2588      0

Iterations 3 and 4 cleared nearly all of it, so detailed routing now ends
after eight iterations.

A wrong netlist
---------------

Sign-off on that database failed its equivalence check: 69 registers
(``u_decode.line_out[0]`` to ``[63]``, lane 0's corrected and
uncorrectable flags, one bit each of ``mem_data`` and ``rsp_data``) had
next states that differed from synthesis, and every gate-level bench run
read bit 38 of a line flipped. We ran sign-off's equivalence check alone
on the tree stage's snapshots, with a scratch configuration that names
each database:

========================================  ===============================
database                                  registers
========================================  ===============================
``3_place.odb``                           all equal
tree built, before the stage's hook       all equal (SRAM clock pins off)
after the hook's scan regroup             69 differ
========================================  ===============================

The regroup moved each chain's end by reconnecting the first buffer on the
way from the old last flop to ``scan_out``. For ten chains that buffer was
a placement buffer that also drove logic, so its loads moved to another
flop. ``llc_scan_regroup`` now moves only the buffer that drives the port,
and compares every connection other than the scan inputs and those port
buffers before and after, failing on any change. With the old search that
comparison names the ten buffers and stops the stage. With the fixed one it
passes, and equivalence holds for every register on the same snapshot. The
tree stage, global routing and detailed routing were run again from the
same placed database.

The rebuilt pass
----------------

With the fixed regroup the tree stage and global routing ran as before
(no overflow, 641 s), and detailed routing ran its eight iterations on 8
threads in 88 minutes, at up to 36.9 GB:

=========  ==========
iteration  violations
=========  ==========
0          47,921
1          11,112
2          8,980
3          606
4          123
5          73
6          68
7          68
8          0
=========  ==========

The flow then filled, extracted and streamed the bank to
``6_final.gds``. Its own static analysis, over all top straps and with its
own power estimate, read 28.9 mV (4.6%) of worst drop on VDD, which is not
the sign-off figure. ``scripts/check_targets.py`` on ``6_final.odb`` gives
54.3% utilization (12,725 um2 of cells and 15,987 um2 of macros over a
52,905 um2 core), 24.1% SLVT, and 56 chains of at most 287 flops, and
``scripts/scan_shift.sh`` shifted all 56 chains of ``6_final.v``.

Sign-off
--------

``signoff run signoff/llc_bank.toml -j 8 --record`` on the rebuilt
database took 28 minutes and ended in SIGNOFF FAIL, with 22 checks
passing. From its report:

=============================  ==========================================
check                          result
=============================  ==========================================
drc, lvs                       pass, no DRC violation
equiv, rtl, gatesim            pass (20 of 20 gate-level runs)
ir                             0.90% (6.3 mV) of static drop, pass
power                          58.4 mW, of which 50.7 mW in the macros
slack (open)                   setup -265.9 ps at SS, hold -53.3 ps at FF
clocks                         port skew 59.9 ps against 58.8, clock slew
                               at TT 119.5 ps against 60 at 39 pins
electrical                     263 pins over 320 ps of slew at SS, worst
                               the header clock gates' test enable
structure                      12 constant outputs and 13 unread inputs
                               not yet listed under ``[[allow]]``
mutants                        25 of 30 caught (83.3% against 85%)
=============================  ==========================================

The setup misses are the request ports into the entries' clock-gate
enables, as after the tree. The hold misses at FF lie on scan inputs fed
from the memory queue's header registers and on request byte enables,
which the flow's repair, with placement parasitics and both corners in
one session, had left at +8.1 ps. The sign-off run of the discarded
database, routed in five iterations, had 3 DRC violations and 13 LVS
shorts where the router had left 74 violations, and its failures in
equivalence, gate-level simulation, power and IR came from the wrong
netlist.
