foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED)
write_db $::env(ECO_OUTPUT)
