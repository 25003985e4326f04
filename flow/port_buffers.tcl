# INPUT PORT BUFFERS
# Setup repair can take out the buffer that stood between an input port and
# its logic, and sign-off wants a buffer, an inverter or a register at every
# input. One is put back on each such port, with every other cell locked,
# and only the changed nets are routed again.
read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PWB_SRAM_LIB)
read_db $::env(PWB_ODB_IN)

set block [ord::get_db_block]
set buffers {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal|diode)}

global_route -start_incremental
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp $buffers [$master getName]] && ![$master isSequential]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
    -buffer_name port_buffer -net_name port_net]
  set name [get_full_name $buffer]
  utl::info FLW 970 "[$bterm getName] gets $name"
  lappend added $name
}

# LEGALIZE AND ROUTE
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement

foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(PWB_DRC_REPORT) -droute_end_iter 64 -verbose 0
write_db $::env(PWB_ODB_OUT)
