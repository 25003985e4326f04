foreach lef $::env(EQUIV_LEFS) {
  read_lef $lef
}
read_def $::env(EQUIV_DEF)
write_verilog $::env(EQUIV_NETLIST)
