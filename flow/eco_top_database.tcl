# The top's routed database with the ECO's partition abstract

foreach lef $::env(ECO_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_TOP_DEF)
write_db $::env(ECO_TOP_ODB)
