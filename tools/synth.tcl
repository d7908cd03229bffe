lassign $argv level netlist sdc
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# LIBRARIES
# LVT comes first: it sets the time unit and gives the flops and clock buffers.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeram7_256x32.lef

# DONT USE
# Flops map to DFFHQN and DFFLQN only, whose scan twins SDFH and SDFL the layout swaps in after the
# floorplan. DFFHQx4 and DFFLQx4 have no scan twin. Clock gates come only from the RTL's own wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# REGISTERS
# Registers keep their names and stay even where constant or equal, so that sign-off's RTL checks can
# pair them. A register never holds its complement, which equivalence checking needs.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $level {*}$sources
link_design $level
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, the always-enabled ones too.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages [file dirname $netlist]/stages
report_cell_usage
report_wns
report_tns
write_verilog $netlist
