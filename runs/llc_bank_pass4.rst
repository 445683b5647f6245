Bank fourth pass: clock gates off the request ports
===================================================

The third pass (*Bank third pass: outline for 52% and clock gate copies*)
ended the tree stage at -600.8 ps, on the request entries' clock-gate
enables. This pass changed the RTL where those enables are formed, split
the tree stage's repair into a session of its own, and took the bank from
synthesis to GDS (``build/llc_bank``, 8 threads).

Clock arrival at the clock gates
--------------------------------

The tree builder hangs each clock gate on the root tree and balances its
gated branch against the free-running registers, so a gate is clocked one
branch ahead of its flops. Measured on the tree stage's database of this
pass (``build/llc_bank``, ``4_1_cts.odb``, SS, placement parasitics), with
the mean register arrival at 494 ps:

===========================================  =======  ===================
clock gates                                  gates    mean arrival at CLK
===========================================  =======  ===================
request header groups of eight flops         60       459.8 ps
request line bytes (eight flops each)        256      461.7 ps
fill entry groups of eight flops             142      462.2 ps
set state, one a set (25 flops)              64       449.7 ps
L3 pipeline register                         1        412.3 ps
L1 and L2 pipeline registers                 2        358 ps
memory queue header slots (65 flops)         8        376.4 ps
tag write buffer (882 flops)                 1        311.7 ps
data array line register (576 flops)         1        296.4 ps
memory queue line slots (512 flops)          3        291.0 ps
response queue entries (532 flops)           6        270.8 ps
===========================================  =======  ===================

A gate over eight flops drives them directly and is clocked about 34 ps
ahead of the mean; a gate over 500 flops, about 220 ps.

RTL changes
-----------

- Registers that load on an enable formed from a port go through gates of
  at most eight flops (``llc_gated_register``): the request headers and the
  fill entries in the bank, and at the top the request FIFO, fill buffer
  and memory-side entries.
- With that alone the tree stage's repair still held -178 ps on the
  request line bytes' gates, whose enable is one AND behind ``req_valid``
  at 65% of the cycle. The bank's request and fill entries now load the
  bus in every cycle while free, so their gates open on the registered
  valid bit alone. A free entry's fields are read by nothing, and the
  cycle that allocates an entry loads the same values as before.

Both changes left the port traces of all eleven bench runs identical to
``7d2a5cf`` (*Port traces against the first passing RTL*).

Repair in a session of its own
------------------------------

In the tree stage's own session, ``repair_design`` stopped with signal 11
in ``RepairDesign::repairDriver`` on a pin of a buffer that the scan
regroup had removed (78 buffers left without loads). The repair now runs
from the tree stage's database in a new session (``flow/cts_repair.tcl``,
both levels), and completed.

Results
-------

Synthesis gave 68,349 cells. Flow figures at SS, both corners loaded:

=====================================  ==================  ==================
figure                                 third pass          this pass
=====================================  ==================  ==================
mean register clock arrival            491.7 ps            494.6 ps
setup WNS before repair                -1,023.9 ps         -382.4 ps
setup WNS after repair                 -600.8 ps           -28.1 ps
setup TNS after repair                 -988.6 ns           -0.57 ns
hold after repair                      -37.8 ps            +7.3 ps
hold buffers                           1,340               4,090
SLVT share                             23.1%               19.2%
global route overflow                  -                   0
setup WNS, global-route parasitics     -                   -150.9 ps
=====================================  ==================  ==================

Before repair the worst endpoints were the memory queue's line-slot gate
enables (-382.4 ps), its header slots' gate enables (-226.6 ps) and the
tag write buffer's gate enable (-146.3 ps), all gates over 65 to 882 flops.
After repair the worst path runs from ``req_header[49]`` through the FILL
id compare of the request entries into the credit count ``owed``
(-28.1 ps); the capture flop is clocked 54 ps below the mean.

Detailed routing and GDS
------------------------

Detailed routing of the global-route database took 2 h 16 min on 8
threads (peak 38.4 GB). Violations after each iteration::

   42108  8678  6938  438  152  27  16  16  0

The flow's fill, final report and GDS followed (``6_final.gds``). The
final database holds 12,744 um2 of standard cells besides fill, 550 clock
gates, 15,445 flops, 3,445 clock buffers and 14,392 repair buffers
(hold buffers among them), with 15,987 um2 of macros in a core of
55,289 um2. The picture of the GDS is ``llc_bank_routed.png``
(``scripts/gds_picture.py``).

Whole sign-off run
------------------

``signoff run signoff/llc_bank.toml -j 8`` on the routed bank
(``build/signoff/bank``, 62 min) ended SIGNOFF FAIL: 24 checks passed,
among them DRC, LVS, equivalence, gate-level simulation, IR, power,
coverage, mutants, structure and crossings; slack, clocks and electrical
are open, and record failed because the figures in ``runs/signoff.csv``
were the earlier routed bank's (core and die area, power, setup slack).
``signoff run signoff/llc_bank.toml --record --only placement,power,slack``
(``build/signoff/bank_record``) then renewed those figures in
``runs/signoff.csv``; the whole run was not repeated after it.

==========================  =====================  =====================
figure (sign-off)           earlier routed bank    this pass
==========================  =====================  =====================
setup WNS, SS, func         -265.9 ps              -209.7 ps
endpoints missing setup     1,701 of 32,942        1,009 of 33,138
output setup, SS            -59.7 ps               -95.5 ps
hold WNS, FF                -53.3 ps               -48.4 ps
clock slew over 60 ps (TT)  39 pins, 119.5 ps      8 pins, 109.0 ps
pins over 320 ps slew (SS)  263                    55
port registers' skew        11 pins over           met
power                       58.4 mW                72.4 mW
==========================  =====================  =====================

The worst setup path now starts at the tag write buffer, whose single
gate over 882 flops clocks ``buffer_set`` at 604 ps, and runs through the
set compare and the bypass select into a tag decoder's error flag
(-209.7 ps). The worst hold misses are scan inputs of the same buffer.
The flow's tree-stage estimate for this database had been -28.1 ps; the
global-route estimate, -150.9 ps. The slowest output is ``mem_data``,
behind the memory queue's single output gate.

``scripts/check_targets.py`` on ``6_final.odb``: utilization 52.0%
(12,744 um2 of cells and 15,987 um2 of macros in 55,289 um2), SLVT 19.2%,
56 chains of at most 288 flops. ``scripts/scan_shift.sh`` shifted all 56
chains of ``6_final.v`` (428 cycles, 0 failed).

Trial: every large gate split, dropped
--------------------------------------

A copy of the tree (``/work/next``, not committed) also split the memory
queue's header and line slots and output register, the response queue's
entries and output register, the tag write buffer and the data array's
line register into gates of eight flops, leaving the L1, L2 and L3
registers, the lookup's last-write register, the decode registers and the
clean sequencer on single gates. It was taken through the tree stage on 4
threads:

=====================================  ==================  ==================
figure (flow, SS, before repair)       this pass           trial
=====================================  ==================  ==================
cells at synthesis                     68,349              73,946
sinks on the macros' tree              550                 1,526
mean register clock arrival            494.6 ps            538.0 ps
setup WNS                              -382.4 ps           -1,419.5 ps
setup TNS                              -56.6 ns            -2,610.6 ns
hold WNS                               -72.4 ps            -173.7 ps
=====================================  ==================  ==================

The split gates came within about 50 ps of the new mean, but the gates left
whole (L1, L2, the lookup's last-write register) stayed near 300 ps and the
SRAM clock pins were hung at 527 to 775 ps. The worst endpoints were the
tag array's decoded outputs (268 endpoints, -1,419.5 ps), the tag write
buffer's new gate enables (-1,178 ps), the lookup's last-write register
(-1,060 ps) and the memory queue's slot gates (-1,016 ps). The causes of
those paths were not read before the trial was stopped, and it was not
repaired or routed.
