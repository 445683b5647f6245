export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = llc_slice
export DESIGN_NICKNAME = llc_slice
export PLATFORM        = asap7

# BANK ABSTRACT
export BANK_ABSTRACT ?= $(PROJECT_ROOT)/build/llc_bank/abstract
export ADDITIONAL_LEFS = $(BANK_ABSTRACT)/llc_bank.lef
export ADDITIONAL_LIBS = $(BANK_ABSTRACT)/llc_bank_slow.lib
export BANK_GDS ?= $(PROJECT_ROOT)/build/llc_bank/results/asap7/llc_bank/base/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export TOP_VERILOG_FILES ?= $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/llc_pkg.sv \
                       $(filter-out %/llc_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/llc_*.sv)) \
                       $(TOP_VERILOG_FILES)
export SYNTH_BLACKBOXES = llc_bank
export SLICE_SDC ?= $(PROJECT_ROOT)/constraints/llc_slice_flow.sdc
export SDC_FILE = $(SLICE_SDC)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/llc_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/llc_bank_fast.lib
# The ECO on the routed top also loads the typical corner, where sign-off
# judges clock slew.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_ABSTRACT)/llc_bank_typical.lib

# FLOORPLAN
# The 2.5:1 outline follows from the bank's size, four columns wide. The
# core keeps four rows clear of the die edge for the edge pins' first vias.
export SLICE_CHANNEL_UM = 10
export SLICE_EDGE_MARGIN_Y_UM = 13
ifneq ($(wildcard $(BANK_ABSTRACT)/llc_bank.lef),)
  SLICE_OUTLINE := $(shell python3 $(PROJECT_ROOT)/scripts/floorplan_slice_outline.py \
    $(BANK_ABSTRACT)/llc_bank.lef $(SLICE_CHANNEL_UM) $(SLICE_EDGE_MARGIN_Y_UM))
  ifeq ($(words $(SLICE_OUTLINE)),9)
    export DIE_AREA  = $(wordlist 1,4,$(SLICE_OUTLINE))
    export CORE_AREA = $(wordlist 5,8,$(SLICE_OUTLINE))
  else
    $(error No slice outline from $(BANK_ABSTRACT)/llc_bank.lef)
  endif
endif
export SLICE_KEEPOUT_UM = 25
export SLICE_KEEPOUT_X_FRACTION = 0.30
export FOOTPRINT_TCL  = $(PROJECT_ROOT)/scripts/floorplan_slice.tcl
export IO_CONSTRAINTS = $(PROJECT_ROOT)/scripts/pins_slice.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_slice_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
export PDN_TCL = $(PROJECT_ROOT)/scripts/pdn_slice.tcl
export SLICE_M7_STRAP_WIDTH_UM = 0.544
export SLICE_M7_STRAP_PITCH_UM = 10.8
export SLICE_M7_STRAP_OFFSET_UM = 2.7

# ROUTING LAYERS
# A few global-route overflows left after ten iterations go on to detailed
# routing, which clears them, instead of stopping the flow.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/llc_slice/global_route_prepare.tcl

# Repair before the global route, on placement parasitics, in the slice's own
# global-route stage.
export LLC_GRT_REPAIR ?= 1

# DETAILED ROUTE
# The upper-layer route still had 28, 9 and 8 violations after iterations
# 6 to 8, all in the hub, where the first iterations take most of the
# time. Later iterations on a few violations take minutes, so the router
# gets 20. The nets of any violation that it leaves are then destroyed and
# routed again, in up to three rounds (route-clean in
# flow/llc_slice/Makefile, flow/llc_slice/route_clean.tcl), and what
# those leave goes on to sign-off, which lists it.
export DETAILED_ROUTE_END_ITERATION = 20

# PLACEMENT
export PLACE_DENSITY = 0.45
# Repair buffers on the port nets come to lie over the banks and in the
# channels, whose hard blockages leave the nearest free row up to 95 um
# away (half a bank's height), beyond the legalizer's default reach of 27
# um. The reach is therefore 120 um in both directions.
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 120}
export SLICE_CLOCK_MUX_PATTERN ?= *u_clock_mux*
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/scripts/place_slice_clock_root.tcl

# PORT BUFFERS AND SCAN
# Once the cells have their global places, the edge pins' buffers move in
# front of their pins and the chains are stitched by location.
export SLICE_SYNC_PATTERN = *u_sync.*
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/llc_slice/global_place_done.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/global_connect.tcl

# CLOCK TREE
# Timing repair waits for the hook, which reads the SDC again so that the
# port budgets count from the built tree. The banks' clock pins leave the
# net during the tree builder's run and then get a trunk of their own.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/llc_slice/cts_wires.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/llc_slice/cts_tree.tcl
export LLC_FLOW_SDC = $(SLICE_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Setup repair after the tree is bounded to 150 moves at the top. Before the
# hub registered the banks' credits, idle and ready outputs, its worst paths
# were a loop through the banks' credits that missed two periods by about
# 390 ps, and repair shortened them from -428 to -278 ps in 170 iterations
# of 5 s, then swung between -278 and -322 ps at 15 to 30 s an iteration
# past its bound of 200 (a bound of 100 passes stopped it with signal 6).
export LLC_SETUP_REPAIR_ARGS = -repair_tns 10 -max_iterations 150
export LLC_SLVT_PERCENT = 32
# Registers whose clock comes over 40 ps after the mean get a branch of
# their own in the tree hook.
export LLC_REMOTE_CLOCK_PS = 40

# REPORTS
# test_mode selects the clock at the clock mux, ahead of the registers that
# the port budgets name as their reference pins. The final report's metrics
# on the routed slice had not ended after 18 minutes and were stopped; the
# final figures come from sign-off and the flat timing run.
export SKIP_REPORT_METRICS ?= 1
