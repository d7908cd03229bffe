export DESIGN_NAME = sf_slice
export PLATFORM = asap7

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(SLICE_ROOT)/flow/sf_slice

# INPUTS
export VERILOG_FILES = $(SLICE_ROOT)/rtl/sf_pkg.sv \
  $(wildcard $(SLICE_ROOT)/rtl/common/*.sv) $(wildcard $(SLICE_ROOT)/rtl/top/*.sv)
export SDC_FILE ?= $(SLICE_ROOT)/constraints/sf_slice/func.sdc
export ASAP7_USE_VT = LVT RVT

# PARTITION VIEWS
# Abstracts of the placed or routed partitions, one Liberty view a corner.
BANK_VIEWS ?= $(SLICE_ROOT)/build/sf_bank/views
DISCOVERY_VIEWS ?= $(SLICE_ROOT)/build/sf_discovery/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/sf_bank.lef $(DISCOVERY_VIEWS)/sf_discovery.lef
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/sf_bank_slow.lib $(DISCOVERY_VIEWS)/sf_discovery_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/sf_bank_fast.lib $(DISCOVERY_VIEWS)/sf_discovery_fast.lib

# FLOORPLAN
export NOTCH_CHANNEL_UM = 10
export BANK_CHANNEL_UM = 9
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/partitions.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# POWER
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/grid_check.tcl
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW)/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/place_report.tcl
