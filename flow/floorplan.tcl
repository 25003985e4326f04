set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# PLL KEEP-OUT
# No cells and no wires below met5 in the north-east corner. The obstructions
# reach 1 um further west and south, because the grid's met4 straps end a
# little past an obstruction's edge.
set keepout [lmap value $::env(PWB_KEEPOUT) { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout
set obstruction [list [expr {[lindex $keepout 0] - $dbu}] [expr {[lindex $keepout 1] - $dbu}] {*}[lrange $keepout 2 3]]
foreach layer_name {li1 met1 met2 met3 met4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$obstruction
}

# Rows that enter the obstructions end at their west edge, 1 um short of the
# keep-out's, because the rails run a little past the last site. In the base
# revision that takes in the row whose top 0.36 um lies under the
# obstructions' south edge, below the keep-out itself: the router could reach
# the pins of cells near its top only through the obstructions (r105). The
# protection revision keeps release 1.1's rows, which end only where they
# enter the keep-out (PWB_ROW_TRIM in flow/prot_config.mk).
set row_end [lindex $obstruction 0]
switch $::env(PWB_ROW_TRIM) {
  obstruction { set trim_south [lindex $obstruction 1] }
  keepout { set trim_south [lindex $keepout 1] }
  default { utl::error FLW 912 "PWB_ROW_TRIM is $::env(PWB_ROW_TRIM), not obstruction or keepout" }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $trim_south || [$box xMax] <= [lindex $obstruction 0]} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_replace.tcl
