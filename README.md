# lugoj-llc

One slice of a 16 MB last-level cache: eight banks of 64 sets with 8 ways
of 64-byte lines, way-partitioned between two security domains, with a
secure bit on every line, SEC-DED on data and tags, and a write counter per
line. It is built in ASAP7 at 850 MHz as a top level, `llc_slice`, over
eight copies of one hardened partition, `llc_bank`, with 104 SRAM macros.
This is revision A0. The specification is in `doc/interface.rst` and
`doc/plan.rst`.

![The routed slice's GDS: eight banks in two rows facing the spine, the hub in the spine, the keep-out in the spine at 30% of the width, the edge pins at the north and south](runs/llc_slice_edge_strips.png)

**The design is not signed off.** Both levels were built again from an
empty build folder on the current RTL (`runs/llc_slice_routed.rst`). The
bank repeated its earlier figures exactly and was routed to GDS with no
violation left by the router (`build/llc_bank`): its tree stage ended at
-28.1 ps setup and +7.3 ps hold in the flow's estimate, and global routing
had no overflow. Its whole `signoff` run (`build/signoff/bank`) ended
SIGNOFF OPEN with 25 checks passing, DRC, LVS, IR, equivalence and record
among them; slack (-209.7 ps setup at SS, -48.4 ps hold at FF), clocks
(clock slew at TT) and electrical (55 pins over the slew limit) are open
in `signoff/pending`. Its picture is `runs/llc_bank_routed.png`. An ECO
stage on the routed bank (`flow/llc_bank/eco.tcl`, `runs/llc_bank_eco.rst`)
repairs hold, slew, clock-pin slew and setup on the routed database and
then routes the bank anew; it reached GDS with five routing violations at
one tag macro's pins (the flow's final report: -119.1 ps setup at SS), and
since its GDS fails LVS the sign-off build takes the flow's routed bank.
The top's tree stage ended at -220.4 ps setup and +9.4 ps hold after
repair. Its global route keeps a tenth of M2 to M6 in the channels
between bank columns and assigns layers by resistance, so that the edge
pins' crossings take M7 over the banks; it had no overflow and read
-84.4 ps setup in the flow's estimate (-321.4 ps before). Its detailed
routing left 8 violations after its 8 iterations (`build/llc_slice`,
`runs/llc_slice_upper_layers.rst`). On that routed top, `signoff run
--only slack,electrical,clocks` (`build/signoff/slice_m7`) reads setup
-250.0 ps at SS (a memory-side clock gate's enable from `mem_ready`),
hold -27.2 ps at FF, 626 pins over the slew limit and the port
registers' clock skew at 232.5 ps; `--only routing,lvs`
(`build/signoff/slice_route`) failed LVS on two of the router's shorts,
and its routing figure was not read before that build was lost. The
earlier routed top (-479.4 ps, no router violation) had a whole `signoff`
run (`build/signoff/slice`, `runs/llc_slice_routed.rst`) that passed 20
checks, LVS, bench, coverage, mutants, equivalence and gate-level
simulation among them, with drc and routing passing in a run of their own
(`runs/llc_slice_eco.rst`), IR at 1.53% against the top's 1.0% share, and record not run.
No whole `signoff` run has been made on the current top. Slack, clocks,
electrical and IR are open in `signoff/pending`. The scan shift
simulation passes on both routed netlists, the reset simulation passes,
the target script passes at both levels, and flat timing misses setup at
SS (-250.0 ps) and hold at both corners (-47.9 ps at FF). Neither level meets setup at SS. `make
signoff` has not been run end to end; its steps were run one by one in
this build, and their times are in `runs/llc_slice_routed.rst`. Every run that
decided something is in `runs/index.rst`.

The build folder of those runs was then lost with its machine, and both
levels were built again from an empty build with the memory-side head
register's gates reduced to eight flops, a 200 um wire bound in the top's
pre-route repair and 20 detailed-routing iterations for the top
(`runs/llc_rebuild_head_gates.rst`). The bank repeated its figures exactly,
routing and sign-off alike: its whole `signoff` run (`build/signoff/bank`)
passed 24 checks, drc, LVS, routing, IR, gatesim, mutants and record among
them, left slack, clocks and electrical open, and failed design on trial
bench checks inside `dut` that have since been taken out. The top's tree
stage ended at -255.7 ps setup and +9.8 ps hold (-220.4 and +9.4 ps
before). Its hold repair's worst endpoint was a bank reset register at the
head of a scan chain, clocked 261 ps late through long-wire buffers on its
leaf net, and the tree hook now gives such remote registers a branch of
their own: at the tree stage the latest port register came from +128.5 to
+37.2 ps of the mean, with none over the 58.8 ps limit, in the estimate
(`runs/llc_slice_remote_registers.rst`, not yet routed). The pre-route
repair split 748 long wires with 1,594 buffers and took the estimate to
-232.5 ps. Its global route overflowed over the upper banks, where the
north pins' crossings fill every third M7 track, which is all that the
router counted there with 5% of M7 taken; with M7 kept whole a trial
route of the same database ended with no overflow
(`runs/llc_slice_edge_crossings.rst`). That build folder was lost as well,
before the top's detailed route ended, and both levels were built once
more from an empty build (`runs/llc_rebuild_branches.rst`). The bank
repeated its figures and its whole `signoff` run (SIGNOFF OPEN with 25
checks passing and slack, clocks and electrical open), and the top, with
the remote registers on branches of their own and M7 kept whole, routed
globally with no overflow at -108.3 ps setup and -18.1 ps hold with
global-route parasitics. Its detailed route ended with no violation. On
it, `signoff run --only slack,electrical,clocks` (`build/signoff/slice_timing`)
reads setup -240.9 ps at SS (the hub's bus registers into a far bank's
pins, along long routes of weak placement buffers), hold -40.3 ps, 635
pins over the slew limit and the port registers' clock skew at 111.1 ps,
and `--only routing,lvs` passes both (`runs/llc_rebuild_branches.rst`).
The scan shift simulation, the target script and `make ir-top` (0.33% and
0.54%) pass on it, and flat timing misses setup at SS by 304.8 ps and hold
by 52.0 ps. No whole `signoff` run was made on this top.

That build ran the top's tree stage on the bank's tree-stage views.
`make signoff` runs it on the routed bank's views, at 8 threads up to the
global route. The bank's abstract obstructs M1 to M6 only over its core,
which leaves a 1.08 um strip free along each vertical edge, where the
bank's M6 supply straps end; the top's global route obstructs those
strips for the global and the detailed route
(`flow/llc_slice/bank_edge_strips.tcl`). On the build along that path,
with the tree stage on the routed bank's views, the global route had no
overflow (-97.0 ps setup, -9.1 ps hold with global-route parasitics),
detailed routing ended with no violation after nine iterations, and
`signoff run --only routing,lvs` passes both
(`runs/llc_slice_edge_strips.rst`). The rest of `signoff`, scan shift and
flat timing were not run on that build; the figures above and in the
table below for them are the earlier routed top's. Between detailed
routing and fill, the top's finish has a step, `route-clean`
(`flow/llc_slice/route_clean.tcl`), that destroys the wires of every
signal net named in the router's violation report and routes them again,
up to three rounds, with a routing obstruction over each supply short;
on a clean route it changes nothing (`runs/llc_slice_route_clean.rst`).

**RTL freeze:** commit `db5aed1`. Later RTL changes need a reason from a
report, a review or a failing test. Since the freeze, registers loaded on
an enable from a port go through clock gates of at most eight flops
(`llc_gated_register`), and the bank's request and fill entries load the
bus in every cycle while free, so that no bank port reaches a gate's
enable, because the tree stage missed setup on the bank's
request-entry gate enables by 600.8 ps (`runs/llc_bank_pass3.rst`) and the
top's deep gated entries cost about 16,000 hold buffers
(`runs/llc_slice_route.rst`). The hub then came to register the banks'
credit, idle and ready outputs before it uses them, because the slice's
placement missed setup by 398.8 ps on a loop from the banks' credits
through the bus decision (`runs/llc_slice_trunk.rst`). That restructuring
moves the cycle in which a returned credit, a drained bank or a late ready
is seen, so the port traces are not identical to the first passing RTL's:
against `f93e2f7` with the M-1 fix applied as a patch, 9 of the 11 bench
runs differ, first in cycle 96, and only `workload` and `latency` are
identical (`make rtl-traces`, `runs/rtl_traces.rst`). The bench's own
checks and figures are unchanged. This target is missed and stands in
`signoff/pending`.

## Targets

Figures are at SS in `func` unless stated. Placement figures use
placement parasitics and ideal clocks, tree figures propagated clocks.

| target | required | measured | run |
|---|---|---|---|
| clock `clk`, bank | 850 MHz, setup WNS >= 0 at SS | -28.1 ps after the tree (flow estimate); -209.7 ps routed, 1,009 endpoints | `signoff run` on build/llc_bank (`runs/llc_slice_routed.rst`, `runs/llc_bank_pass4.rst`) |
| clock `clk`, top | 850 MHz, setup WNS >= 0 at SS | -270.6 ps after the tree; -108.3 ps at global route; -240.9 ps routed, 5,518 endpoints | `signoff run --only slack,electrical,clocks` on build/llc_slice (`runs/llc_rebuild_branches.rst`) |
| hold | >= 0 at SS and FF | bank -48.4 ps routed (FF, scan inputs); top -33.5 ps routed (FF), -40.3 ps in shift (SS); flat -52.0 ps (SS) and -47.9 ps (FF) | same runs; `make flat-timing` (`runs/llc_rebuild_branches.rst`) |
| response throughput | >= 54.4 GB/s | 54.42 GB/s | bench `+test=workload` |
| request throughput | >= 54.4 GB/s | 54.42 GB/s | bench `+test=workload` |
| hit latency | <= 12 cycles | 10 cycles | bench `+test=latency` |
| bank cells | about 27,000 (planned 54,000, size check 81,000) | 68,349 at synthesis (commit 95d53a1) | flow synthesis in build/llc_bank, `runs/llc_bank_inputs.rst` for the history |
| top cells | about 16,000 (planned 32,000) | 38,605 at synthesis (commit 95d53a1) | flow synthesis in build/llc_slice, `runs/llc_slice_late_selects.rst` for the history |
| SRAM macros | 104 | 104 | both syntheses |
| `ECC_LANES` | 4 to 8, nearest 27,000 cells | 4 | `runs/llc_bank_synth.rst` |
| utilization in the partition | 52% | 52.0% routed | `scripts/check_targets.py` on build/llc_bank (`runs/llc_bank_pass4.rst`) |
| outline | 2.5:1 | 2.499:1 routed (1,246.2 x 498.7 um) | `scripts/check_targets.py` on the routed top |
| channels between partitions | <= 12 um | 9.98 to 10.01 um routed | same |
| keep-out | 25 x 25 um, mid-height, 30% of width, M1 to M7 | as required | same |
| routing layers | M1-M6 bank, M1-M7 top | settings and databases as required | `scripts/check_floorplan.py` |
| SLVT share | <= 32% per level | bank 19.2% routed, top 16.3% routed | `scripts/check_targets.py` on both routed databases |
| scan chains | <= 300 flops, none across a boundary | bank 56 of at most 288, top 36 of at most 289 and 448 bank chains through it; all shifted in the routed netlists | `make scan-shift`, `scripts/check_targets.py` |
| coverage | 90% of lines and branches | 100% and 100% at both levels, four exclusions | `runs/coverage.rst` |
| mutants | 26 of 30, 14 of 20 | slice 28 of 30, 19 of 20; bank's own run 26 of 30, 18 of 20; both on `95d53a1` with the fill-order, lost-second-pass and credit tests | `signoff --only mutants` at both levels (`runs/coverage.rst`, *Mutant survivors*) |
| static IR drop | 2.5% per rail in all, shared as 1.5% bank and 1.0% top | bank's own 1.13% (7.9 mV), met; top in the command 1.53% on VDD and 1.49% on VSS (earlier routed top), missed, with each bank's current drawn at its pins' centres; top with the current along the pins 0.33% on VDD and 0.54% on VSS (routed rebuilt top), so at most 1.67% in all | `signoff run` on build/llc_bank and build/llc_slice (`runs/llc_slice_routed.rst`); `make ir-top` (`runs/llc_slice_ir_top.rst`) |
| DRC, LVS | clean | bank: no DRC violation, LVS passed; top along `make signoff`'s path with the banks' edge strips obstructed: no router violation left, routing and LVS checks passed, drc not run on it; an earlier routed top passed with no DRC violation on 1,250 of 6,250 windows | same runs; top `signoff run --only routing,lvs` (`runs/llc_slice_edge_strips.rst`), earlier top `--only drc,routing` (`runs/llc_slice_eco.rst`) |
| no unknown control output after reset | none | none unknown, with the reset epoch given a power-up value | `make reset-sim` |
| port traces after restructuring | identical to the first passing RTL in every cycle of every bench run | 9 of 11 runs differ, first in cycle 96 (`backpressure`, `stream`, `counters`), missed | `make rtl-traces` (`runs/rtl_traces.rst`) |

## Open findings

- The tree builder clocks a clock gate one gated branch ahead of its flops,
  about 220 ps for a gate over 500 flops and about 35 ps for one over
  eight. The bank's request and fill entries now load while free, on gates
  opened by their valid bits, and the bank's tree stage ended at -28.1 ps
  after repair (`runs/llc_bank_pass4.rst`). Its large gates on internal
  enables (memory queue, tag write buffer) were the worst endpoints before
  repair. A trial that split them as well made the tree stage far worse
  (-1,419.5 ps before repair) for causes not yet read.
- The top's worst paths were a loop from the banks' credits through the
  bus decision back into the banks, which missed two periods by about 390
  ps at placement; the hub now registers the banks' credit, idle and ready
  outputs (`runs/llc_slice_registered_outputs.rst`). Routed, its worst
  paths are the request ports into the bus registers and the response
  outputs, whose routes between the hub in the spine and the edge buffers
  cross a bank: slew repair on placement parasitics before routing judged
  them short, and routed they reach 1.7 ns of slew. Repair on the routes'
  parasitics in the global-route stage stalled, because every move
  reroutes the dirty nets (`runs/llc_slice_routed.rst`). An ECO on the
  routed top with its extracted parasitics (`flow/llc_slice/eco.tcl`,
  `runs/llc_slice_eco.rst`) took the estimate from -476.9 ps to -205.8 ps
  and the slew misses from 1,359 to 36, with 3,565 buffers, but its
  detailed routing redrew 31,614 nets and left 273 violations after nine
  iterations, and routed it read worse in `signoff` (-745.8 ps setup at
  SS, -97.5 ps hold at FF, 2,419 slew pins), so the sign-off build keeps
  the base top. The crossings had run down the channels between bank
  columns on M3 and M5, since the global router counts their lower layers
  where a bank offers only M7. With the channels kept mostly free of M2
  to M6 and resistance-aware layer assignment, they take M7 over the
  banks, and the routed top reads -250.0 ps and 626 slew pins
  (`runs/llc_slice_upper_layers.rst`). Its worst paths are now a clock
  gate's enable from `mem_ready`, whose gate is clocked one gated branch
  early, and its slew misses the output buffers' single long input wires
  from the hub to the edge strips, which a repeater over the bank would
  split. Its detailed routing left 8 violations after its 8 iterations,
  2 of them shorts that fail LVS.
- The top's reset distribution flops near the banks are clocked up to
  480 ps after the mean register at FF, through long-wire buffers on
  their branch of the register tree, and hold repair fills their inputs
  with buffers (`runs/llc_slice_routed.rst`). The tree hook now gives
  every register over 40 ps late a branch of its own
  (`runs/llc_slice_remote_registers.rst`), which has not been routed.
- The north pins stand on every third M7 track, which is the whole
  capacity that the global router counts over a bank, so that any
  crossing not straight above its pin overflows. With M7 kept whole the
  route ends with no overflow, but the edge has no spare room
  (`runs/llc_slice_edge_crossings.rst`).
- The bank's ECO routing leaves five violations at the pins of one tag
  macro, and the cleaning round that reroutes their nets stopped on
  `DRT-1231` at a pin of the scan enable's net (`runs/llc_bank_eco.rst`).
- The global router takes M7 as unreachable above a bank whose
  obstructions fill M1 to M6. The slice's global route puts an obstructed
  M8 in the router's range so that M7 keeps its tracks over the banks
  (`runs/llc_slice_route.rst`).
- Mutants that survive are listed with their reasons in `runs/coverage.rst`
  (*Mutant survivors*). Mutant 107 (the bank's `mem_valid`, which the
  hub does not read) is caught only by the bank's own testbench
  (`tb/llc_bank_tb.sv`), an extra bench that counts for coverage and
  mutants but not at a release. The bench's
  eleven runs took 46 to 51 s in `signoff` with the flow running beside
  it, over the 40 s limit: over 97% of the time is the simulated RTL, most
  of it the clock gates' triggers, and the bench's own work is under 2%
  (`runs/coverage.rst`, *Bench run time*).

## Running it

The project needs the `signoff` command (the sign-off tool installed on
this machine), OpenROAD-flow-scripts with the asap7 platform at
`$FLOW_HOME`, Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3. The
protocol models need `rumur` (Debian package).

The command's `ir` check at the top joins each bank's current to the
centres of its supply pins, which concentrates it at 35 points, so its
figure for the top is not the top's drop. That item stays open in
`signoff/pending` under a `tool:` reason, and `make ir-top` stands in for
it (`runs/llc_slice_ir_top.rst`).

| command | what it does |
|---|---|
| `make test` | the CI run: testbench, coverage and mutants through `signoff`, the bank through global placement, early sign-off of both levels, the floorplan and scan rule check |
| `make signoff` | both levels from their sources to GDS, `signoff` at each level, then the project's own checks (hours, outside CI) |
| `make scan-shift` | shifts patterns through every chain of the routed netlists |
| `make reset-sim` | the four-state reset simulation of the slice |
| `make flat-timing` | both routed netlists with their SPEF, per corner and mode |
| `make check-targets` | the targets that `signoff` does not measure, on the routed databases |
| `make model` | the two Murphi protocol models (outside CI) |
| `make rtl-traces` | port traces of every bench run against the first passing RTL with the M-1 fix (`scripts/compare_rtl_traces.sh`) |
| `make ir-top` | the top's static drop with each bank's current along its supply pins, standing in for the command's `ir` item at the top |

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and codecs, `macros/` SRAM models, `bank/` the partition, `top/` the hub |
| `tb/`, `tests/` | the self-checking slice testbench, its generated cases, the scan shift and reset benches |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | ORFS configurations, Tcl hooks, floorplan generation and the project's checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | the specification, the plan, the design notes and the review table |
| `runs/` | run records and layout pictures |
