PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS itself, so only make's command line can
# extend it. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

BANK_FLOW = $(MAKE) -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/llc_bank/config.mk \
	WORK_HOME=$(PROJECT_DIR)/build/llc_bank \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: bank-synth bank-floorplan bank-place bank-clean
bank-synth:
	$(BANK_FLOW) synth

bank-floorplan:
	$(BANK_FLOW) floorplan

bank-place:
	$(BANK_FLOW) place

bank-clean:
	rm -rf $(PROJECT_DIR)/build/llc_bank/logs $(PROJECT_DIR)/build/llc_bank/objects \
		$(PROJECT_DIR)/build/llc_bank/reports $(PROJECT_DIR)/build/llc_bank/results
