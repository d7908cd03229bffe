# LIBRARIES OF ONE CORNER
# The slice's own model is written from the routed top with each partition as the cell of its view at the
# same corner. With several corners in one session the fast model would take the slow delays.
set corner $::env(VIEW_CORNER)
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS typical TT fast FF} $corner]
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                   SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach partition {sf_bank sf_discovery} {
  read_liberty -corner $corner $::env(PARTITION_VIEWS)/${partition}_$corner.lib
}

# DESIGN AND PARASITICS
read_db $::env(VIEW_DB)
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The slice's functional constraints without the driving cell, with the test inputs free so that the
# model keeps the shift arcs.
set ::env(FLOW_TEST_INPUTS_FREE) 1
set ::env(SIGNOFF_CORNER) $process
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEW
write_timing_model -scene $corner -library_name sf_slice_$corner -cell_name sf_slice \
  $::env(VIEW_DIR)/sf_slice_$corner.lib
