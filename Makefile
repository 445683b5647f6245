FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

include flow/orfs.mk

BANK_RESULTS = build/llc_bank/results/asap7/llc_bank/base
SLICE_RESULTS = build/llc_slice/results/asap7/llc_slice/base

.PHONY: test bench-check early-check model trace-compare \
	bank-gpl slice-place slice-synth

# CI
test: bench-check bank-gpl early-check
	$(PYTHON) scripts/check_floorplan.py --level llc_bank --odb $(BANK_RESULTS)/3_3_place_gp.odb

bench-check:
	signoff run signoff/llc_slice.toml --only lock,design,bench --out build/signoff/ci_slice_bench
	signoff run signoff/llc_bank.toml --only lock,design,bench --out build/signoff/ci_bank_bench

early-check: bank-gpl slice-synth
	signoff run signoff/llc_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb
	signoff run signoff/llc_slice.toml --early $(SLICE_RESULTS)/1_2_yosys.v

# FLOW
bank-gpl:
	$(BANK_FLOW) $(abspath $(BANK_RESULTS))/3_3_place_gp.odb

slice-synth:
	$(MAKE) -f flow/llc_slice/Makefile synth

slice-place:
	$(MAKE) -f flow/llc_slice/Makefile place

# PROTOCOL MODELS (outside CI)
model:
	bash model/murphi/run.sh build/murphi
