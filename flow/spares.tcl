# SPARE CELL GROUPS
# Groups of spare cells for metal-only changes, fixed before the logic is
# placed, on a grid of 17 columns by 4 rows over the logic band above the bank
# field, less the places under the keep-out. The channels beside the banks get
# none, since their rows lie under the channel guides' soft blockages. Each
# group holds the cells below, and every fourth group a scan flop with reset
# as well. The
# inputs are tied to the group's own tie cell, the outputs are left open, and
# the diodes' pins are left open for antenna repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set group_cells {
  nand2 sky130_fd_sc_hd__nand2_1
  nor2 sky130_fd_sc_hd__nor2_1
  and2 sky130_fd_sc_hd__and2_1
  or2 sky130_fd_sc_hd__or2_1
  inv sky130_fd_sc_hd__inv_1
  mux2 sky130_fd_sc_hd__mux2_1
  a21oi sky130_fd_sc_hd__a21oi_1
  o21ai sky130_fd_sc_hd__o21ai_1
  xor2 sky130_fd_sc_hd__xor2_1
  buf1 sky130_fd_sc_hd__buf_1
  buf4 sky130_fd_sc_hd__buf_4
  diode0 sky130_fd_sc_hd__diode_2
  diode1 sky130_fd_sc_hd__diode_2
}
set flop_cell {flop sky130_fd_sc_hd__sdfrtp_1}
set tie_master sky130_fd_sc_hd__conb_1
set band_columns 17
set band_rows 4
set flop_every 4

# BAND AND KEEP-OUT
# The band starts at the first row above the banks and their halos.
set core [$block getCoreArea]
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set field_top [$core yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $bank_top} {
    set field_top [expr {min($field_top, [[$row getBBox] yMin])}]
  }
}
set keepout [lmap value $::env(PWB_KEEPOUT) { expr {round($value * $dbu)} }]

# GROUP PLACES
# A target point, the x range that the group may use and its reach in y
set places {}
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($band_columns)}]
set pitch_y [expr {([$core yMax] - $field_top) / double($band_rows)}]
set group_width [expr {round(30 * $dbu)}]
for {set row 0} {$row < $band_rows} {incr row} {
  set y [expr {round($field_top + ($row + 0.5) * $pitch_y)}]
  for {set column 0} {$column < $band_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    if {$x + $group_width >= [lindex $keepout 0] - $dbu && $y + $group_width >= [lindex $keepout 1] - $dbu} {
      continue
    }
    lappend places [list $x $y [$core xMin] [$core xMax] [expr {$y - $field_top}]]
  }
}

# OCCUPIED SITES
# Taps and every other fixed cell, by row
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_at {occupied_row blocked y height x width} {
  foreach span $occupied_row {
    if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
      return [lindex $span 1]
    }
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x + $width && $x < $x1 && $y0 < $y + $height && $y < $y1} {
      return $x1
    }
  }
  return -1
}

# PLACEMENT OF EACH GROUP
# Cells go left to right from the target point, in the nearest rows, each
# clear of taps and of the other cells. The tie cell keeps a site free on
# each side, since conb_1 beside some cells breaks npc.2.
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set group 0
foreach place $places {
  lassign $place target_x target_y span_west span_east reach
  set cells $group_cells
  if {$group % $flop_every == 0} {
    lappend cells {*}$flop_cell
  }
  lappend cells tie $tie_master
  set prefix [format "spare_g%02d" $group]

  # Rows of the band, nearest first
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {[$box yMin] < $field_top || [$box xMax] <= $span_west || [$box xMin] >= $span_east || $distance > $reach} {
      continue
    }
    lappend candidates [list $distance $row]
  }
  set candidates [lmap item [lsort -integer -index 0 $candidates] { lindex $item 1 }]

  set placed {}
  set row_index 0
  set cursor ""
  foreach {kind master_name} $cells {
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    set pad [expr {$kind eq "tie" ? 460 : 0}]
    while {1} {
      if {$row_index >= [llength $candidates]} {
        utl::error FLW 990 "no room for spare group $prefix"
      }
      set row [lindex $candidates $row_index]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set row_west [expr {max([$box xMin], $span_west)}]
      set row_east [expr {min([$box xMax], $span_east)}]
      if {$cursor eq ""} {
        set start [expr {max($row_west, min($target_x - $group_width / 2, $row_east - $group_width))}]
        set cursor [expr {[$box xMin] + (($start - [$box xMin] + $site - 1) / $site) * $site}]
      }
      set x $cursor
      set y [$box yMin]
      while {$x + $width + 2 * $pad <= $row_east} {
        set row_cells [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
        set next [free_at $row_cells $blocked $y [$box getDY] $x [expr {$width + 2 * $pad}]]
        if {$next < 0} {
          break
        }
        set x [expr {[$box xMin] + (($next - [$box xMin] + $site - 1) / $site) * $site}]
      }
      if {$x + $width + 2 * $pad <= $row_east} {
        break
      }
      incr row_index
      set cursor ""
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width + 2 * $pad}]]
    set cursor [expr {$x + $width + 2 * $pad}]
    lappend placed $kind $inst
  }

  # Ties
  set tie [dict get $placed tie]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
  [$tie findITerm LO] connect $tie_net
  foreach {kind inst} $placed {
    if {$kind eq "tie" || [string match diode* $kind]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  $tie_net setDoNotTouch 1
  foreach {kind inst} $placed {
    $inst setDoNotTouch 1
  }
  incr group
}
global_connect
utl::info FLW 991 "$group spare groups fixed, [expr {($group + $flop_every - 1) / $flop_every}] of them with a scan flop"
