FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build/sf_bank)

export DESIGN_NAME = sf_bank
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
# The grade's constraints, as make grade-constraints writes them beside the build folder.
export SDC_FILE ?= $(abspath $(BUILD_DIR)/../constraints/sf_bank/func.sdc)
export FLOW_TEST_INPUTS_FREE = 1
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# LIBRARIES AND MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list also bars the scan flops that the floorplan swaps in, so it is replaced here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sf_bank/floorplan.tcl
# The middle of the specification's 52% to 54% for the bank.
export CORE_UTILIZATION_TARGET = 0.53
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sf_bank/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(FLOW_DIR)/sf_bank/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/sf_bank/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_LENGTH = 600
export SCAN_PIN_EDGE = bottom
export PLACE_DENSITY = 0.62

# CLOCK TREE
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/wire_rc.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_sram_off.tcl
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20 -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# The root pads aim at the plan's 240 ps plus what placement estimates read over the routed tree here
# (6 ps).
export CLOCK_TREE_AIM = 246
# Hold is repaired at both corners with 15 ps in hand, which covers the 4 to 6 ps that flat timing adds
# inside a partition. The SRAMs' own 50 ps hold requirement comes from their Liberty.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/global_route.tcl

# GRADE
# A grade's own settings (SF_GRADE, flow/sf_bank/grade_SF_GRADE.mk) come last and take the place of
# those above.
ifneq ($(SF_GRADE),)
include $(FLOW_DIR)/sf_bank/grade_$(SF_GRADE).mk
endif
