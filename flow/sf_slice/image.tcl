read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_VIEWS)/sf_bank.lef
read_lef $::env(DISCOVERY_VIEWS)/sf_discovery.lef
read_def $::env(TOP_DEF)

save_image -resolution 0.25 $::env(TOP_IMAGE)
