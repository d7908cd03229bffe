export DESIGN_NAME = sf_slice
export PLATFORM = asap7

SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(SLICE_ROOT)/flow/sf_slice

# INPUTS
export VERILOG_FILES = $(SLICE_ROOT)/rtl/sf_pkg.sv \
  $(wildcard $(SLICE_ROOT)/rtl/common/*.sv) $(wildcard $(SLICE_ROOT)/rtl/top/*.sv)
# The grade's constraints, as make grade-constraints writes them (passed by the make include).
export SDC_FILE ?= $(SLICE_ROOT)/build/constraints/sf_slice/func.sdc
export ASAP7_USE_VT = LVT RVT
# scan_en stays free in the flow, as in the partitions, so that placement buffers its tree and shift paths
# get hold repair with the functional ones (test_mode stays held, see func.sdc).
export FLOW_TEST_INPUTS_FREE = 1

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
export POST_FLOORPLAN_TCL = $(SLICE_ROOT)/flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# POWER
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/grid_check.tcl
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW)/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
# Extracted slews come out up to 13% over the placement estimates on the long scan_en and port nets.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/place_report.tcl

# SCAN
# The top's chains follow the partitions' 24 on the slice's scan ports.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_chains.tcl
export SCAN_FIRST_CHAIN = 24
export SCAN_CHAINS = 4
export SCAN_CHAIN_LENGTH = 600

# CLOCK TREE
# Our own trunk feeds the five partition taps, and the tree builder clocks only the top's flops.
export LAYER_PARASITICS_FILE = $(SLICE_ROOT)/flow/common/wire_rc.tcl
export PRE_CTS_TCL = $(SLICE_FLOW)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_SPACING_UM = 40
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export POST_CTS_TCL = $(SLICE_FLOW)/clock_balance.tcl
export CONSTRAINTS_DIR ?= $(SLICE_ROOT)/build/constraints
# Routed targets at SS. Flat, a partition's flops and SRAM pins arrive later behind the trunk's slew than
# behind a port driver (banks up to 267 ps after the tap, SRAM pins up to 256 ps, discovery 266 ps), so the
# bank taps stand 8 ps under the 260 ps that the partitions assume, and discovery's 4 ps under, which
# centres the flops and SRAM pins in the 500 +- 20 ps window and evens the earliest and latest sinks.
export CLOCK_TOP_PS = 505
export CLOCK_TAP_AIMS = u_bank0 252 u_bank1 252 u_bank2 252 \
  u_bank3 252 u_discovery 256
# The routed trunk differs from its placement estimate by branch, since the left arm's branch rides M7
# and the bottom arm's M6. Each aim is moved by what the routed runs measured flat at SS (routed minus
# balanced, ps, the mean of runs 09 and 11).
export CLOCK_ROUTE_OFFSETS = u_bank0 -7 u_bank1 -10 u_bank2 -2 \
  u_bank3 1 u_discovery -5 top -6
export CLOCK_PAD_TOLERANCE_PS = 4
export CLOCK_PAD_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CLOCK_TRIM_BUFFERS = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_FILE = $(SDC_FILE)
# Hold is repaired with 15 ps in hand, as in the partitions: run 11's sign-off read an input port path
# 6 ps under what the global route estimate had left it (+4.1 ps at FF against +10).
export HOLD_SLACK_MARGIN = 15
# Flat timing counts the output budgets from the mean arrival over the partitions' flops as well, which
# the top does not see. Outputs are repaired with this much more hold, and the scan inputs with the
# input margin (run 08 found one 2.7 ps short at FF).
export OUTPUT_HOLD_MARGIN_PS = 20
export SCAN_INPUT_HOLD_MARGIN_PS = 10

# ROUTING
export FASTROUTE_TCL = $(SLICE_FLOW)/global_route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_ROOT)/flow/common/repair_args.tcl

# FINAL
# The partitions' own routed GDS are merged into the top's.
BANK_GDS ?= $(SLICE_ROOT)/build/sf_bank/orfs/results/asap7/sf_bank/base/6_final.gds
DISCOVERY_GDS ?= $(SLICE_ROOT)/build/sf_discovery/orfs/results/asap7/sf_discovery/base/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS) $(DISCOVERY_GDS)

# GRADE
# A grade's own settings (SF_GRADE, flow/sf_slice/grade_SF_GRADE.mk) come last and take the place of
# those above.
ifneq ($(SF_GRADE),)
include $(SLICE_FLOW)/grade_$(SF_GRADE).mk
endif
