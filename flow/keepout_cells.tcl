# CELLS UNDER THE KEEP-OUT'S OBSTRUCTIONS
# The drop's rows run on under the south edge of the keep-out's routing
# obstructions, where the router can reach a pin near a cell's top only
# through the obstructions (r105, r133). Each cell there with a pin under an
# obstruction and beside a violation that the router left is moved down out
# of that row, with the row's strip blocked while the moved cells are
# legalized and all others locked. Moving every such cell took 42 cells up
# to 322 um through the crowded rows below (r134).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set markers {}
set report [open $::env(PWB_ROUTE_DRC_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] {
      expr {round($value * $dbu)}
    }]
  }
}
close $report

set strips {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMin] < [$box yMin] && [$span yMax] > [$box yMin]
        && [$span xMax] > [$box xMin] && [$span xMin] < [$box xMax]} {
      lappend strips [list [$box xMin] [$span yMin] [$box xMax] [$box yMin] [$box yMax] [expr {[$span yMax] - [$span yMin]}]]
    }
  }
}
set strips [lsort -unique $strips]

set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} {
    continue
  }
  set cell [$inst getBBox]
  foreach strip $strips {
    lassign $strip x0 y0 x1 edge top height
    if {[$cell yMin] != $y0 || [$cell xMax] <= $x0 || [$cell xMin] >= $x1} {
      continue
    }
    set under 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMax] <= $edge || [$pin xMax] <= $x0 || [$pin xMin] >= $x1} {
        continue
      }
      foreach marker $markers {
        lassign $marker mx0 my0 mx1 my1
        if {[$pin xMax] >= $mx0 && [$pin xMin] <= $mx1 && [$pin yMax] >= $my0 && [$pin yMin] <= $my1} {
          set under 1
        }
      }
    }
    if {$under} {
      $inst setLocation [$cell xMin] [expr {$y0 - $height}]
      lappend moved $inst
    }
  }
}
utl::info FLW 960 "[llength $moved] cells with pins under the keep-out's obstructions and beside [llength $markers] router violations moved out of their row"

if {[llength $moved] > 0} {
  set blockages {}
  foreach strip $strips {
    lassign $strip x0 y0 x1 edge
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $edge]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
