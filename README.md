# lugoj-llc

One slice of a 16 MB last-level cache: eight banks of 64 sets with 8 ways
of 64-byte lines, way-partitioned between two security domains, with a
secure bit on every line, SEC-DED on data and tags, and a write counter per
line. It is built in ASAP7 at 850 MHz as a top level, `llc_slice`, over
eight copies of one hardened partition, `llc_bank`, with 104 SRAM macros.
This is revision A0. The specification is in `doc/interface.rst` and
`doc/plan.rst`.

![The placed slice: eight banks in two rows facing the spine, the keep-out in the spine at 30% of the width](runs/llc_slice_placed.png)

**The design is not signed off.** Both levels are synthesized at full size
and placed on their designed floorplans, and the testbench and its mutants
pass. The bank meets the placement-stage timing goal, the top does not,
and nothing is routed yet. Open items are listed in `signoff/pending`, and
every run that decided something is in `runs/index.rst`.

## Targets

| target | required | measured | run |
|---|---|---|---|
| clock `clk`, bank | 850 MHz, setup WNS >= 0 at SS | -35.7 ps placed (ideal clocks); -165 ps after the clock tree | `runs/llc_bank_inputs.rst`; bank on main in `runs/index.rst` |
| clock `clk`, top | 850 MHz, setup WNS >= 0 at SS | -689 ps placed (ideal clocks) | `runs/llc_slice_hub_timing.rst` |
| hold | >= 0 at SS and FF | bank -87 ps after the tree; top not run | bank on main in `runs/index.rst` |
| response throughput | >= 54.4 GB/s | 54.42 GB/s | bench `+test=workload` |
| request throughput | >= 54.4 GB/s | 54.42 GB/s | bench `+test=workload` |
| hit latency | <= 12 cycles | 10 cycles | bench `+test=latency` and every marked hit |
| bank cells | about 27,000 (planned 54,000, size check 81,000) | 67,690 | `runs/llc_bank_inputs.rst` |
| top cells | about 16,000 (planned 32,000) | 33,494, 10,004 flops | synthesis of main (commit 1146125) |
| SRAM macros | 104 | 104 | both syntheses |
| `ECC_LANES` | 4 to 8, nearest 27,000 cells | 4 | `runs/llc_bank_synth.rst` |
| utilization in the partition | 52% | 51.5% placed | bank trial B, `runs/llc_bank_trial.rst` |
| outline | 2.5:1 | 1,275.5 x 510.3 um (bank of 308.9 x 193.3 um); 1,222 x 489 um for today's bank | slice run B; `doc/plan.rst` |
| channels between partitions | <= 12 um | 10 um | slice run B |
| keep-out | 25 x 25 um, mid-height, 30% of width, M1 to M7 | as required | slice run B |
| routing layers | M1-M6 bank, M1-M7 top | as required | `scripts/check_floorplan.py` |
| SLVT share | <= 32% per level | bank 22.9% after the tree, top 6% | bank on main, slice run B |
| scan chains | <= 300 flops, none across a boundary | bank 56 of at most 276, top 36 of at most 244 | bank trial B, slice run B |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| static IR drop | 1.5% bank, 1.0% top | not run | |
| DRC, LVS | clean | not run | |

## Running it

The project needs the `signoff` command (the sign-off tool installed on
this machine), OpenROAD-flow-scripts with the asap7 platform at
`$FLOW_HOME`, Yosys, OpenROAD, Verilator and Python 3. The protocol models
need `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | the CI run: testbench and mutants through `signoff`, the bank through global placement, early sign-off of both levels, the floorplan and scan rule check |
| `make model` | the two Murphi protocol models (outside CI) |
| `scripts/compare_rtl_traces.sh` | port traces of every bench run against the first passing RTL |
| `make bank-place`, `make slice-place` | each level through placement |

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and codecs, `macros/` SRAM models, `bank/` the partition, `top/` the hub |
| `tb/`, `tests/cases/` | the self-checking slice testbench and its generated directed cases |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | ORFS configurations, Tcl hooks, floorplan generation and the project's checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | the specification, the plan, the design notes and the review table |
| `runs/` | run records and layout pictures |
