FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

include flow/orfs.mk

BANK_RESULTS = build/llc_bank/results/asap7/llc_bank/base
SLICE_RESULTS = build/llc_slice/results/asap7/llc_slice/base

.PHONY: test ci-function ci-flow model bank-gpl slice-place slice-synth

# CI
# The functional checks and the flow run side by side: signoff takes 6
# cores and the flow 8.
test:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	signoff run signoff/llc_slice.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci_slice
	signoff run signoff/llc_bank.toml --only lock,design,bench -j 6 --out build/signoff/ci_bank

ci-flow:
	$(MAKE) bank-gpl NUM_CORES=8
	$(PYTHON) scripts/check_floorplan.py --level llc_bank --odb $(BANK_RESULTS)/3_3_place_gp.odb
	signoff run signoff/llc_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb
	$(MAKE) bank-views NUM_CORES=8 BANK_VIEWS_ODB=$(abspath $(BANK_RESULTS))/3_3_place_gp.odb
	$(MAKE) slice-synth
	signoff run signoff/llc_slice.toml --early $(SLICE_RESULTS)/1_2_yosys.v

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

# PROTOCOL MODELS (outside CI)
model:
	bash model/murphi/run.sh build/murphi
