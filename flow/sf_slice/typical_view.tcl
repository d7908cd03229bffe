# LIBRARIES OF THE TYPICAL CORNER
# Sign-off times and powers the slice at TT too, while the partitions write views for SS and FF only.
# This session holds the typical corner alone, as the partitions' own view sessions do theirs.
set level $::env(VIEW_LEVEL)
set platform $::env(PLATFORM_DIR)
define_corners typical
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                   OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty -corner typical $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty -corner typical $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner typical $platform/lib/NLDM/fakeram7_256x32.lib

# DESIGN AND PARASITICS
read_db $::env(VIEW_DB)
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The partition's view constraints, without the driving cell on its clock, with the test inputs free.
set ::env(FLOW_TEST_INPUTS_FREE) 1
set ::env(SIGNOFF_CORNER) TT
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEW
write_timing_model -scene typical -library_name ${level}_typical -cell_name $level $::env(VIEW_LIB)
