# SECOND BASE (release 2.0)
# The flow reads this file in place of config.mk when the second base is built (make BASE=2): the top's
# settings and its grade's, then those of the second base.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
FLOW_DIR := $(SLICE_ROOT)/flow
include $(FLOW_DIR)/common/base2.mk

# SPARE CELLS
# After the placement report of global placement.
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/base2_place.tcl

# RESET IN SHIFT
# In shift, rst_n reaches bank_rst_n through the test-mode bypass of the reset synchronizer. The flow's
# constraints leave that path without hold, and the first build of the second base read it +0.6 ps at FF
# in flat timing (943 ps). Repair now holds it like the other inputs.
export RESET_HOLD_MARGIN_PS = 0

# HOLD MARGIN BY PATH CLASS (833 ps)
# The 833 ps release repaired hold with 25 ps in hand everywhere, since extraction read the paths from the
# slice's input pins up to 11 ps worse at FF than the global-route estimate that repair judged by
# (integration notes, section Hold estimate against extraction), and the top's hold buffers took 8.9% of
# its cell area. Here every path keeps the 943 ps grade's 15 ps, and the classes that lose most at
# extraction get more: the data, snoop, scan-enable and reset inputs 15 + 12 ps, scan_in 15 + 20 ps and the
# outputs 15 + 40 ps (the release's 25 + 10 and 25 + 30), and the stitched scan inputs of the top's own
# flops 22 ps.
ifeq ($(SF_GRADE),1200)
export HOLD_SLACK_MARGIN = 15
export INPUT_HOLD_MARGIN_PS = 12
export SCAN_INPUT_HOLD_MARGIN_PS = 20
export OUTPUT_HOLD_MARGIN_PS = 40
export SCAN_HOLD_MARGIN_PS = 22
export RESET_HOLD_MARGIN_PS = 12
endif
