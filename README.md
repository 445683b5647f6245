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
and placed on their designed floorplans, and the testbench passes, but
placed timing misses at both levels and nothing has been routed yet.

## Targets

| target | required | measured | run |
|---|---|---|---|
| clock `clk` | 850 MHz, setup WNS >= 0 at SS | bank -243 ps, slice -674 ps (placed, ideal clocks) | `runs/llc_bank_trial.rst` trial B, `runs/llc_slice_trial.rst` run B |
| response throughput | >= 54.4 GB/s | 54.42 GB/s | bench `+test=workload` |
| request throughput | >= 54.4 GB/s | 54.42 GB/s | bench `+test=workload` |
| hit latency | <= 12 cycles | 10 cycles | bench `+test=latency` |
| bank cells | about 27,000 (planned 54,000, size check 81,000) | 67,387 | bank synthesis, `runs/llc_bank_synth.rst` and the plan's size table |
| top cells | about 16,000 (planned 32,000) | 25,928 | `runs/llc_slice_synth.rst` |
| SRAM macros | 104 | 104 | both syntheses |
| utilization in the partition | 52% | 51.5% | bank trial B |
| outline | 2.5:1 | 1,275.5 x 510.3 um | slice run B |
| channels between partitions | <= 12 um | 10 um | slice run B |
| keep-out | 25 x 25 um, mid-height, 30% of width, M1 to M7 | as required | slice run B |
| routing layers | M1-M6 bank, M1-M7 top | as required | `scripts/check_floorplan.py` |
| SLVT share | <= 32% per level | bank 24.0%, top 6% | bank trial B, slice run B |
| scan chains | <= 300 flops, none across a boundary | bank 56 of at most 276, top 36 of at most 244 | bank trial B, slice run B |
| static IR drop | <= 2.5% (1.5% bank, 1.0% top) | not run | |
| hold at FF | >= 0 | not run (no clock tree yet) | |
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
