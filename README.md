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
| clock `clk`, top | 850 MHz, setup WNS >= 0 at SS | -525 ps placed (ideal clocks), on `mem_ready` into the memory-side head register | slice on main in `runs/index.rst`; causes in `runs/llc_slice_hub_timing.rst` |
| hold | >= 0 at SS and FF | bank -87 ps after the tree; top not run | bank on main in `runs/index.rst` |
| response throughput | >= 54.4 GB/s | 54.42 GB/s | bench `+test=workload` |
| request throughput | >= 54.4 GB/s | 54.42 GB/s | bench `+test=workload` |
| hit latency | <= 12 cycles | 10 cycles | bench `+test=latency` and every marked hit |
| bank cells | about 27,000 (planned 54,000, size check 81,000) | 67,690 | `runs/llc_bank_inputs.rst` |
| top cells | about 16,000 (planned 32,000) | 33,494, 10,004 flops | synthesis of main (commit 1146125) |
| SRAM macros | 104 | 104 | both syntheses |
| `ECC_LANES` | 4 to 8, nearest 27,000 cells | 4 | `runs/llc_bank_synth.rst` |
| utilization in the partition | 52% | 51.5% placed | bank trial B, `runs/llc_bank_trial.rst` |
| outline | 2.5:1 | 1,222.0 x 489.0 um over banks of 295.5 x 182.5 um | slice on main |
| channels between partitions | <= 12 um | 10 um | slice on main |
| keep-out | 25 x 25 um, mid-height, 30% of width, M1 to M7 | as required | slice on main, `scripts/check_floorplan.py` |
| routing layers | M1-M6 bank, M1-M7 top | as required | `scripts/check_floorplan.py` |
| SLVT share | <= 32% per level | bank 22.9% after the tree; top 28.7% at synthesis, 6% placed in run B | bank on main, top synthesis of main, slice run B |
| scan chains | <= 300 flops, none across a boundary | bank 56 of at most 276, top 36 of at most 278 | bank trial B, slice on main |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` |
| static IR drop | 1.5% bank, 1.0% top | not run | |
| DRC, LVS | clean | not run | |

## Open findings

- The pipeline model's case M-1 (a second pass whose way a double tag
  error freed can overwrite a newer line) is not fixed in the RTL and has
  no bench run yet (`doc/design_review.rst`).
- The bank's clock tree leaves 216 ps of skew and hold misses of about
  80 ps, mostly on scan inputs between gated branches (`runs/llc_bank_cts.rst`).
- The top's SLVT share is 28.7% at synthesis, near the 32% limit before
  any repair.
- The supply pins of the buffers that repair adds after global placement
  were open in the placed databases. `global_connect` now runs after
  resizing at both levels, but no level has been placed again since.
- Two mutants in all modules survive: a tag decoder compare that the
  injection register cannot reach, and a write of the memory-side FIFO
  that shows only while `mem_valid` is low.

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
