FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(abspath $(FLOW_DIR)/../build/sf_discovery)

export DESIGN_NAME = sf_discovery
export PLATFORM = asap7

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth.v
# The grade's constraints, as make grade-constraints writes them beside the build folder.
export SDC_FILE ?= $(abspath $(BUILD_DIR)/../constraints/sf_discovery/func.sdc)
export FLOW_TEST_INPUTS_FREE = 1
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# LIBRARIES
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform's list also bars the scan flops that the floorplan swaps in, so it is replaced here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sf_discovery/floorplan.tcl
export CORE_UTILIZATION_TARGET = 0.58
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/sf_discovery/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/sf_discovery/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_LENGTH = 600
export SCAN_PIN_EDGE = top
export PLACE_DENSITY = 0.66

# CLOCK TREE
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/wire_rc.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_sram_off.tcl
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20 -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# The root pads aim at the plan's 240 ps plus what placement estimates read over the routed tree here
# (under 2 ps).
export CLOCK_TREE_AIM = 240
# Hold is repaired at both corners with 15 ps in hand, which covers the 4 to 6 ps that flat timing adds
# inside a partition.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/global_route.tcl

# GRADE
# A grade's own settings (SF_GRADE, flow/sf_discovery/grade_SF_GRADE.mk) come last and take the place of
# those above.
ifneq ($(SF_GRADE),)
include $(FLOW_DIR)/sf_discovery/grade_$(SF_GRADE).mk
endif
