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

# CLOCK TREE AND VIEWS
BANK_VIEWS_ODB ?= $(PROJECT_DIR)/build/llc_bank/results/asap7/llc_bank/base/4_cts.odb
BANK_VIEWS_DIR ?= $(PROJECT_DIR)/build/llc_bank/abstract

.PHONY: bank-cts bank-views
# The tree stage is the flow's, with the project's hooks; its repair runs in
# a session of its own (flow/cts_repair.tcl), whose database becomes 4_cts.
# The flow's own run target drops the exit status, so the output is checked.
BANK_RESULTS_DIR = $(PROJECT_DIR)/build/llc_bank/results/asap7/llc_bank/base

bank-cts:
	$(BANK_FLOW) $(BANK_RESULTS_DIR)/4_1_cts.odb
	rm -f $(BANK_RESULTS_DIR)/4_2_cts_repair.odb
	$(BANK_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	test -f $(BANK_RESULTS_DIR)/4_2_cts_repair.odb
	cp $(BANK_RESULTS_DIR)/4_2_cts_repair.odb $(BANK_RESULTS_DIR)/4_cts.odb
	cp $(BANK_RESULTS_DIR)/4_2_cts_repair.sdc $(BANK_RESULTS_DIR)/4_cts.sdc

# One openroad session for each corner. A routed bank's views read its
# extracted parasitics.
BANK_VIEWS_SPEF ?=

bank-views:
	mkdir -p $(BANK_VIEWS_DIR)
	cd $(PROJECT_DIR) && for corner in slow fast typical; do \
		$(if $(BANK_VIEWS_SPEF),LLC_VIEW_SPEF=$(BANK_VIEWS_SPEF)) \
		LLC_VIEW_CORNER=$$corner LLC_VIEW_ODB=$(BANK_VIEWS_ODB) LLC_VIEW_DIR=$(BANK_VIEWS_DIR) \
		openroad -exit -no_splash -threads $(NUM_CORES) flow/llc_bank/write_views.tcl \
		> $(BANK_VIEWS_DIR)/write_views_$$corner.log 2>&1 || exit 1; \
	done

# ECO ON THE ROUTED BANK
# The ECO reads the base variant's routed bank and writes 6_1_fill of the
# variant eco, whose final report and GDS are the flow's own. The typical
# corner is loaded because sign-off judges clock-pin slew there.
BANK_ECO_DIR = $(PROJECT_DIR)/build/llc_bank/results/asap7/llc_bank/eco

.PHONY: bank-eco
bank-eco:
	rm -f $(BANK_ECO_DIR)/6_0_eco.odb $(BANK_ECO_DIR)/6_1_fill.odb
	$(BANK_FLOW) FLOW_VARIANT=eco CORNERS='slow fast typical' \
		run RUN_SCRIPT=$(PROJECT_DIR)/flow/llc_bank/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(BANK_ECO_DIR)/6_0_eco.odb
	$(MAKE) -f $(PROJECT_DIR)/flow/orfs.mk bank-eco-route

# Routing runs in a session of its own, so that a stop in the router can
# be taken up again from 6_0_eco. Note that the router needs over 30 GB on
# this bank, as in the flow's own routing.
.PHONY: bank-eco-route
bank-eco-route:
	rm -f $(BANK_ECO_DIR)/6_1_fill.odb
	$(BANK_FLOW) FLOW_VARIANT=eco \
		run RUN_SCRIPT=$(PROJECT_DIR)/flow/llc_bank/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	test -f $(BANK_ECO_DIR)/6_1_fill.odb
	$(MAKE) -f $(PROJECT_DIR)/flow/orfs.mk bank-eco-clean

# Violations that the routing left are drawn again in a session of their
# own, which reads and writes 6_1_fill. The final report and GDS follow
# even if that session stops (DRT-1231 stopped it once), so that sign-off
# judges the layout; the target then fails.
.PHONY: bank-eco-clean
bank-eco-clean:
	status=0; \
	$(BANK_FLOW) FLOW_VARIANT=eco \
		run RUN_SCRIPT=$(PROJECT_DIR)/flow/llc_bank/eco_route_clean.tcl RUN_LOG_NAME_STEM=6_0_eco_clean \
		|| status=1; \
	grep -q "routing violations left" $(PROJECT_DIR)/build/llc_bank/logs/asap7/llc_bank/eco/6_0_eco_clean.log && status=1; \
	cp $(BANK_ECO_DIR)/6_1_fill.sdc $(BANK_ECO_DIR)/6_final.sdc && \
	$(BANK_FLOW) -j1 FLOW_VARIANT=eco do-6_report do-gds || status=1; \
	exit $$status

# ROUTED BANK
# The sign-off build takes the flow's routed bank. The ECO stage above stays
# a stage of its own: its full reroute left five shorts at a tag macro's
# pins, which fail LVS, and it takes another two hours and 39 GB.
.PHONY: bank-gds
bank-gds:
	$(MAKE) -f $(PROJECT_DIR)/flow/orfs.mk bank-cts
	$(BANK_FLOW) -j1 finish
	$(MAKE) -f $(PROJECT_DIR)/flow/orfs.mk bank-views \
		BANK_VIEWS_ODB=$(BANK_RESULTS_DIR)/6_final.odb \
		BANK_VIEWS_SPEF=$(BANK_RESULTS_DIR)/6_final.spef
