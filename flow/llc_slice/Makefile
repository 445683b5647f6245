PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME ?= $(PROJECT_ROOT)/build/llc_slice

# The platform sets DONT_USE_CELLS with a plain assignment, so the list must
# come from the command line. DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# The flow runs from the project root, where the SDC finds its sourced files.
ORFS = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/llc_slice/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

RESULTS = $(WORK_HOME)/results/asap7/llc_slice/base

# The tree stage is the flow's, with the project's hooks; its repair runs in
# a session of its own (flow/cts_repair.tcl), whose database becomes 4_cts.
# The flow's own run target drops the exit status, so the output is checked.
define slice_cts
	$(ORFS) $(RESULTS)/4_1_cts.odb
	rm -f $(RESULTS)/4_2_cts_repair.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	test -f $(RESULTS)/4_2_cts_repair.odb
	cp $(RESULTS)/4_2_cts_repair.odb $(RESULTS)/4_cts.odb
	cp $(RESULTS)/4_2_cts_repair.sdc $(RESULTS)/4_cts.sdc
endef

$(RESULTS)/4_cts.odb:
	$(slice_cts)

.PHONY: cts
cts:
	$(slice_cts)
REPORTS = $(WORK_HOME)/reports/asap7/llc_slice/base
BANK_ABSTRACT ?= $(PROJECT_ROOT)/build/llc_bank/abstract
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: synth floorplan place grt grt-route finish clean report-placed picture
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The flow's global route stage stops on any overflow that its repair's
# reroute leaves, so the slice's global route is the project's own.
grt: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/llc_slice/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# The stage's second half alone, on the repaired database that its first
# half wrote, for a change that touches only the route.
grt-route:
	test -f $(RESULTS)/5_1_grt_repaired.odb
	$(ORFS) LLC_GRT_REPAIR=0 run RUN_SCRIPT=$(PROJECT_ROOT)/flow/llc_slice/global_route.tcl \
		RUN_LOG_NAME_STEM=5_1_grt

# Detailed routing and the final steps run as the flow's do- targets, which
# check no dependencies. The flow's own targets start synthesis again
# whenever the bank's views are newer than the slice's netlist, as they are
# once the routed bank's views follow the slice's early stages. Between
# detailed routing and fill, the nets of any violation that the router
# left are routed again (route-clean).
FINISH_STEPS = do-5_3_fillcell do-5_route do-5_route.sdc \
	do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

finish:
	test -f $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	$(MAKE) -f $(PROJECT_ROOT)/flow/llc_slice/Makefile route-clean
	for step in $(FINISH_STEPS); do $(ORFS) $$step || exit 1; done

# The router's database is kept as 5_2_route_drt.odb, which the stage reads;
# it writes 5_2_route.odb only if it leaves fewer violations. An attempt
# that stops on a pin without an access point (DRT-1231) is started again
# with that pin's cell's nets drawn anew, up to three attempts.
LOGS = $(WORK_HOME)/logs/asap7/llc_slice/base

.PHONY: route-clean
route-clean:
	test -f $(RESULTS)/5_2_route_drt.odb
	test -f $(REPORTS)/5_route_drc.rpt
	cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_2_route.odb
	rm -f $(RESULTS)/route_access_pins.txt $(LOGS)/5_2_route_clean_*.log
	for attempt in 1 2 3; do \
		$(ORFS) LLC_ROUTE_ACCESS_PINS=$(RESULTS)/route_access_pins.txt \
			run RUN_SCRIPT=$(PROJECT_ROOT)/flow/llc_slice/route_clean.tcl \
			RUN_LOG_NAME_STEM=5_2_route_clean_$$attempt; \
		grep -q '^routing violations left: ' $(LOGS)/5_2_route_clean_$$attempt.log && break; \
		grep -o 'Pin [^ ]* does not have access point' $(LOGS)/5_2_route_clean_$$attempt.log \
			| cut -d' ' -f2 >> $(RESULTS)/route_access_pins.txt || exit 1; \
	done; \
	grep '^routing violations' $(LOGS)/5_2_route_clean_$$attempt.log; \
	grep -q '^routing violations left: ' $(LOGS)/5_2_route_clean_$$attempt.log

# ECO ON THE ROUTED TOP
# The ECO reads the base variant's routed top and writes the variant eco:
# repair on the extracted parasitics (flow/llc_slice/eco.tcl), then
# detailed routing in a session of its own (flow/llc_slice/eco_route.tcl),
# then the flow's final report and GDS. A routing attempt that stops on a
# pin without an access point (DRT-1231) is started again from 6_0_eco,
# with that pin's cell's nets drawn anew, up to three attempts.
ECO_VARIANT ?= eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/llc_slice/$(ECO_VARIANT)
ECO_LOGS = $(WORK_HOME)/logs/asap7/llc_slice/$(ECO_VARIANT)
LLC_ECO_SETUP_MOVES ?= 300
LLC_ECO_GLOBAL_ROUTE ?= full

.PHONY: eco eco-repair eco-route eco-finish
eco: eco-repair eco-route eco-finish

eco-repair:
	test -f $(RESULTS)/6_final.odb
	test -f $(RESULTS)/6_final.spef
	rm -f $(ECO_RESULTS)/6_0_eco.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) CORNERS='slow fast typical' \
		LLC_ECO_SETUP_MOVES=$(LLC_ECO_SETUP_MOVES) LLC_ECO_GLOBAL_ROUTE=$(LLC_ECO_GLOBAL_ROUTE) \
		run RUN_SCRIPT=$(PROJECT_ROOT)/flow/llc_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_0_eco.odb

eco-route:
	test -f $(ECO_RESULTS)/6_0_eco.odb
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/access_pins.txt
	for attempt in 1 2 3; do \
		$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) LLC_ECO_ACCESS_PINS=$(ECO_RESULTS)/access_pins.txt \
			run RUN_SCRIPT=$(PROJECT_ROOT)/flow/llc_slice/eco_route.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt; \
		test -f $(ECO_RESULTS)/6_1_fill.odb && break; \
		grep -o 'Pin [^ ]* does not have access point' $(ECO_LOGS)/6_0_eco_route_$$attempt.log \
			| cut -d' ' -f2 >> $(ECO_RESULTS)/access_pins.txt || exit 1; \
	done
	test -f $(ECO_RESULTS)/6_1_fill.odb
	grep -q "routing violations left: 0$$" $(ECO_LOGS)/6_0_eco_route_*.log

eco-finish:
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

# Placed timing at the slow corner, congestion from a global route, and a
# DEF for the picture.
report-placed:
	cd $(PROJECT_ROOT) && SLICE_ODB=$(RESULTS)/3_place.odb SLICE_MODE=func \
		BANK_ABSTRACT=$(BANK_ABSTRACT) FLOW_HOME=$(FLOW_HOME) \
		SLICE_DEF=$(RESULTS)/3_place.def \
		SLICE_CONGESTION_REPORT=$(REPORTS)/3_place_congestion.rpt \
		openroad -threads $(NUM_CORES) -exit flow/llc_slice/report_placed.tcl \
		> $(REPORTS)/3_place_func.log 2>&1

picture:
	klayout -zz -r $(PROJECT_ROOT)/scripts/picture_slice.py -rd def=$(RESULTS)/3_place.def \
		-rd lefs="$(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(BANK_ABSTRACT)/llc_bank.lef" \
		-rd out=$(REPORTS)/3_place.png

clean:
	$(ORFS) clean_all

%:
	$(ORFS) $@
