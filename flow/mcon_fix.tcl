# CONTACT REPAIR
# Each via that flow/mcon_overlaps.py listed has its cut over a cell contact
# that the cell's LEF does not give. A cut obstruction is put over the via,
# the net's wires are taken up and the net is routed again, so that the router
# reaches the pin another way, and the obstructions go once it has.
# A line with the word hole and a metal layer after the point is a hole that
# the net's own wires closed round it, below the kit's least hole area. A square of that
# metal, 1.2 um wide, is kept clear there while the net is routed again.
read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PWB_SRAM_LIB)
read_db $::env(PWB_ODB_IN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set mcon [$tech findLayer mcon]
set dbu [$block getDbUnitsPerMicron]
# The obstruction covers the via's 0.17 um cut and the kit's 0.19 um spacing
# round it.
set reach [expr {round((0.085 + 0.19) * $dbu)}]

global_route -start_incremental
set obstructions {}
set nets [dict create]
set listing [open $::env(PWB_OVERLAPS)]
foreach line [split [read $listing] "\n"] {
  if {[llength $line] < 3} {
    continue
  }
  lassign $line name x y kind metal
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "net $name of the overlap list is not in the design"
  }
  if {$kind ne "hole"} {
    lappend obstructions [odb::dbObstruction_create $block $mcon \
      [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    utl::info FLW 980 "net $name routed again clear of the cell contact at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  } else {
    set layer [$tech findLayer $metal]
    if {$layer eq "NULL"} {
      utl::error FLW 982 "layer $metal of the overlap list is not in the technology"
    }
    set half [expr {round(0.6 * $dbu)}]
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    utl::info FLW 983 "net $name routed again clear of the $metal hole at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  dict set nets $name $net
}
close $listing
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(PWB_DRC_REPORT) -droute_end_iter 64 -verbose 0
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(PWB_ODB_OUT)
