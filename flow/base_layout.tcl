read_db $::env(PWB_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {values} {
  global dbu
  lmap value $values { format %.3f [expr {$value / double($dbu)}] }
}

proc box_microns {box} {
  microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set out [open $::env(PWB_BASE_OUT) w]

# PINS
# Pins stand where the base's pin placement put them, on their layers.
if {$::env(PWB_BASE_PART) eq "pins"} {
  puts $out "set base_pins {"
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "  {[list [$bterm getName] [[$box getTechLayer] getName] {*}[box_microns $box]]}"
      }
    }
  }
  puts $out "}"
  close $out
  exit
}

# OUTLINE AND KEEP-OUT
# The keep-out is the one blockage that holds every cell out. The floorplan
# rebuilds its obstructions and trims the rows from it.
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepout [box_microns [$blockage getBBox]]
  }
}
if {[llength $keepout] != 1} {
  utl::error FLW 960 "expected one keep-out blockage in the base floorplan, found [llength $keepout]"
}
puts $out "export DIE_AREA = [box_microns [$block getDieArea]]"
puts $out "export CORE_AREA = [box_microns [$block getCoreArea]]"
puts $out "export PWB_KEEPOUT = [lindex $keepout 0]"
close $out

# MACROS
set out [open $::env(PWB_BASE_MACROS) w]
puts $out "set base_macros {"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "  {[list [$inst getName] {*}[microns [list [$box xMin] [$box yMin]]] [$inst getOrient]]}"
  }
}
puts $out "}"

# CHANNEL GUIDES
# The floorplan's own partial and soft blockages come ahead of the ones that
# the macro placer adds round every macro, and the last of them is a partial
# one, so the list ends there.
set guides {}
set last 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    continue
  }
  lappend guides [list [box_microns [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
  if {[$blockage getMaxDensity] > 0} {
    set last [llength $guides]
  }
}
puts $out "set base_guides {"
foreach guide [lrange $guides 0 [expr {$last - 1}]] {
  puts $out "  {$guide}"
}
puts $out "}"
close $out
