read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_VIEWS)/sf_bank.lef
read_lef $::env(DISCOVERY_VIEWS)/sf_discovery.lef
read_def $::env(TOP_DEF)

# The supply mesh covers the whole die and the taps fill every row, so this session drops both
# to leave the cells and signal wires visible.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] || [string match FILL* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
  }
}

save_image -resolution 0.25 $::env(TOP_IMAGE)
