FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

include flow/orfs.mk

BANK_RESULTS = build/llc_bank/results/asap7/llc_bank/base
SLICE_RESULTS = build/llc_slice/results/asap7/llc_slice/base

.PHONY: test ci-function ci-flow edge-strips-test model bank-gpl slice-place slice-synth

# CI
# The functional checks and the flow run side by side: signoff takes 6
# cores and the flow 8.
test:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_slice
	signoff run signoff/llc_bank.toml --only lock,design,bench,coverage -j 6 --out build/signoff/ci_bank

ci-flow: edge-strips-test
	$(MAKE) bank-gpl NUM_CORES=8
	$(PYTHON) scripts/check_floorplan.py --level llc_bank --odb $(BANK_RESULTS)/3_3_place_gp.odb
	signoff run signoff/llc_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb
	$(MAKE) bank-views NUM_CORES=8 BANK_VIEWS_ODB=$(abspath $(BANK_RESULTS))/3_3_place_gp.odb
	$(MAKE) slice-synth
	signoff run signoff/llc_slice.toml --early $(SLICE_RESULTS)/1_2_yosys.v

# The top's obstructions over the banks' free edge strips
# (flow/llc_slice/bank_edge_strips.tcl) on a small block: 36 with its pins
# clear, among them an M1 strip of the mirrored (MY) copy and the shorter
# M6 strip of the flipped (MX) copy, and a stop with a pin inside a strip.
EDGE_STRIPS_CASE = tests/cases/bank_edge_strips
edge-strips-test:
	mkdir -p build/edge_strips
	PROJECT_ROOT=$(CURDIR) BLK_LEF=$(EDGE_STRIPS_CASE)/block_pins_clear.lef \
		openroad -exit $(EDGE_STRIPS_CASE)/run.tcl > build/edge_strips/clear.log 2>&1
	grep -qx "obstructions over the banks' free edges: 36" build/edge_strips/clear.log
	grep -qx "obs M1 69000 10000 70000 20000" build/edge_strips/clear.log
	grep -qx "obs M6 10000 51000 11000 60000" build/edge_strips/clear.log
	! PROJECT_ROOT=$(CURDIR) BLK_LEF=$(EDGE_STRIPS_CASE)/block_pin_in_strip.lef \
		openroad -exit $(EDGE_STRIPS_CASE)/run.tcl > build/edge_strips/pin.log 2>&1
	grep -q "pin a of blk lies in a free part of its abstract on M5" build/edge_strips/pin.log
	@echo "edge strips: 36 obstructions, pin in a strip stops the stage"

# FLOW
# The flow's steps run one at a time, whatever -j the caller gave.
bank-gpl:
	$(BANK_FLOW) -j1 floorplan
	$(BANK_FLOW) -j1 do-3_1_place_gp_skip_io
	$(BANK_FLOW) -j1 do-3_2_place_iop
	$(BANK_FLOW) -j1 do-3_3_place_gp

slice-synth:
	$(MAKE) -j1 -f flow/llc_slice/Makefile synth

slice-place:
	$(MAKE) -f flow/llc_slice/Makefile place

# SIGN-OFF BUILD (outside CI)
# Both levels from their sources to GDS, then the command at each level and
# the project's own checks. Every step runs, and the target fails at the end
# if any of them failed. The times go to build/signoff_times.txt.
# The bank's command runs beside the top's flow, which reads only the
# bank's views and GDS.
SIGNOFF_JOBS ?= 8
BANK_SIGNOFF_JOBS ?= 6
# Detailed routing of the top runs alone and is pinned at 12 threads, so
# that it repeats exactly.
SLICE_ROUTE_CORES ?= 12

.PHONY: signoff slice-gds
slice-gds:
	$(MAKE) -j1 -f flow/llc_slice/Makefile NUM_CORES=$(NUM_CORES) cts
	$(MAKE) -j1 -f flow/llc_slice/Makefile NUM_CORES=$(NUM_CORES) grt
	$(MAKE) -j1 -f flow/llc_slice/Makefile NUM_CORES=$(SLICE_ROUTE_CORES) finish

signoff:
	rm -rf build/llc_bank build/llc_slice
	status=0; date +"start %s" > build/signoff_times.txt; \
	$(MAKE) bank-gds || status=1; date +"bank %s" >> build/signoff_times.txt; \
	( signoff run signoff/llc_bank.toml -j $(BANK_SIGNOFF_JOBS) > build/signoff_bank.log 2>&1; \
	  echo $$? > build/signoff_bank.rc; date +"bank command %s" >> build/signoff_times.txt ) & \
	$(MAKE) slice-gds || status=1; date +"slice %s" >> build/signoff_times.txt; \
	wait; cat build/signoff_bank.log; test "$$(cat build/signoff_bank.rc)" = 0 || status=1; \
	signoff run signoff/llc_slice.toml -j $(SIGNOFF_JOBS) || status=1; \
	date +"commands %s" >> build/signoff_times.txt; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) rtl-traces || status=1; \
	$(MAKE) ir-top || status=1; \
	date +"end %s" >> build/signoff_times.txt; \
	exit $$status

# ECO VARIANT OF THE TOP
# The sign-off file with the top's routed database and GDS taken from the
# ECO variant (flow/llc_slice/Makefile eco), written under build/, and the
# command's checks that the ECO changes. Its pending rows do not apply,
# since the copy bears another name, so an open item reads as failed.
ECO_VARIANT ?= eco_full
ECO_CHECKS ?= slack,electrical,clocks,routing,lvs
ECO_JOBS ?= 8

.PHONY: slice-eco-check
slice-eco-check:
	mkdir -p build
	sed 's#llc_slice/base/6_final#llc_slice/$(ECO_VARIANT)/6_final#' signoff/llc_slice.toml \
		> build/llc_slice_$(ECO_VARIANT).toml
	grep -q '$(ECO_VARIANT)/6_final.odb' build/llc_slice_$(ECO_VARIANT).toml
	signoff run build/llc_slice_$(ECO_VARIANT).toml --only $(ECO_CHECKS) -j $(ECO_JOBS) \
		--out build/signoff/slice_$(ECO_VARIANT)

# PROTOCOL MODELS (outside CI)
model:
	bash model/murphi/run.sh build/murphi

# TOP IR DROP WITH THE BANKS' CURRENT ALONG THEIR PINS
# The command's ir check draws each bank's current at the centres of its
# supply pins. This check gives every pin as segments of the top's M7 strap
# pitch as well, with each bank at the power of its own sign-off run, and
# holds the top to its share of the drop.
IR_TOP_DIR ?= build/ir_top
IR_TOP_ODB ?= $(SLICE_FINAL_ODB)
IR_TOP_BANK_REPORT ?= build/signoff/llc_bank/report.json
IR_TOP_SEGMENT_UM ?= 10.8
IR_TOP_LIMIT_PCT = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/llc_slice.limits.toml", "rb"))["limits"]["ir_drop_pct"])')

.PHONY: ir-top
ir-top:
	mkdir -p $(IR_TOP_DIR)
	test -n "$(IR_TOP_LIMIT_PCT)"
	LLC_IR_ODB=$(IR_TOP_ODB) LLC_IR_BANK_REPORT=$(IR_TOP_BANK_REPORT) \
	LLC_IR_SEGMENT_UM=$(IR_TOP_SEGMENT_UM) LLC_IR_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) \
	LLC_IR_DIR=$(IR_TOP_DIR) \
		openroad -no_init -threads $(NUM_CORES) -exit scripts/ir_top.tcl > $(IR_TOP_DIR)/ir_top.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) ir_top|^llc_bank' $(IR_TOP_DIR)/ir_top.log; \
	test $$status = 0 && test $$(grep -c '^PASS ir_top' $(IR_TOP_DIR)/ir_top.log) = 2

# PORT TRACES
# Every bench run on the current RTL against the first passing RTL with the
# functional fixes since then. A difference in any cycle fails.
RTL_TRACES_DIR ?= build/trace

.PHONY: rtl-traces
rtl-traces:
	scripts/compare_rtl_traces.sh "" $(RTL_TRACES_DIR)

# SCAN SHIFT SIMULATION
.PHONY: scan-shift
scan-shift:
	scripts/scan_shift.sh $(BANK_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.v

# FOUR-STATE RESET SIMULATION
RESET_SIM_DIR ?= build/reset_sim

.PHONY: reset-sim
reset-sim:
	bash scripts/reset_sim.sh $(RESET_SIM_DIR)

# TARGETS THAT SIGNOFF DOES NOT MEASURE
# Both levels are read even when the first one misses.
BANK_FINAL_ODB ?= $(BANK_RESULTS)/6_final.odb
SLICE_FINAL_ODB ?= $(SLICE_RESULTS)/6_final.odb

.PHONY: check-targets
check-targets:
	status=0; \
	$(PYTHON) scripts/check_targets.py --level llc_bank --odb $(BANK_FINAL_ODB) || status=1; \
	$(PYTHON) scripts/check_targets.py --level llc_slice --odb $(SLICE_FINAL_ODB) || status=1; \
	exit $$status

# FLAT TIMING
# Both levels' netlists and SPEF in one design, one sta session for each
# corner and mode. Every run is reported before a setup miss at SS or a hold
# miss at either corner fails the target.
FLAT_TIMING_DIR ?= build/flat_timing
STA ?= sta

.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_TIMING_DIR)
	rm -f $(FLAT_TIMING_DIR)/flat_timing_summary.rpt
	for corner in slow fast; do \
		for mode in func shift; do \
			LLC_FLAT_CORNER=$$corner LLC_FLAT_MODE=$$mode LLC_FLAT_DIR=$(FLAT_TIMING_DIR) \
			$(STA) -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl \
				> $(FLAT_TIMING_DIR)/flat_timing_$${corner}_$$mode.log 2>&1 \
				|| { tail -n 5 $(FLAT_TIMING_DIR)/flat_timing_$${corner}_$$mode.log; exit 1; }; \
			grep '^SUMMARY' $(FLAT_TIMING_DIR)/flat_timing_$${corner}_$$mode.rpt >> $(FLAT_TIMING_DIR)/flat_timing_summary.rpt; \
		done; \
	done
	cat $(FLAT_TIMING_DIR)/flat_timing_summary.rpt
	! grep -q ' MISS ' $(FLAT_TIMING_DIR)/flat_timing_summary.rpt
