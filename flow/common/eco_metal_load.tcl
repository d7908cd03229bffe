foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
write_db $::env(ECO_FILL_DB)
