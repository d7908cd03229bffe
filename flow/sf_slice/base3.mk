# THIRD BASE (release 3.0)
# The flow reads this file in place of config.mk when the third base is built (make BASE=3): the second
# base's settings, then the third base's.
include $(dir $(lastword $(MAKEFILE_LIST)))base2.mk

# ROUTE REPAIR
# The first build of the third base at 943 ps ended its route with 10 nets in violation (shorts on M7
# over u_bank0, where a bus from u_bank1 drops into the channel below it), so a route that ends with
# violations is routed again from its result.
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW)/route_repair.tcl
