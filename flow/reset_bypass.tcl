# TEST-MODE RESET BYPASS
# In the test modes rst_n reaches every reset pin through the bypass mux of
# the core reset synchronizer, within the 9.30 ns bound. Left to the placer,
# the mux landed at the band's west end in the drop (r96), so that rst_n ran
# north from its pin, west to the mux, and back east and south to the banks'
# flops. In both revisions the mux is fixed instead at the top of the channel
# that carries rst_n north, which is also the middle of the register field.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bypass {}
foreach inst [$block getInsts] {
  if {![string match {u_core_reset.stage2*} [$inst getName]]} {
    continue
  }
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[string match {sky130_fd_sc_hd__mux2_*} [[[$load getInst] getMaster] getName]]} {
      lappend bypass [$load getInst]
    }
  }
}
if {[llength $bypass] != 1} {
  utl::error FLW 963 "expected one reset bypass mux behind u_core_reset.stage2, found [llength $bypass]"
}
set bypass [lindex $bypass 0]

# The lowest row above the bank field at the pin's x, on the site grid. Rows
# keep clear of the banks' halos, so this is the first row of the band.
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set field_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_top [expr {max($field_top, [[$inst getBBox] yMax])}]
  }
}
set location {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $field_top && [$box xMin] <= $pin_x && $pin_x < [$box xMax]} {
    if {$location eq "" || [$box yMin] < [lindex $location 1]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($pin_x - [$box xMin]) / $site) * $site}]
      set location [list $x [$box yMin] [$row getOrient]]
    }
  }
}
if {$location eq ""} {
  utl::error FLW 964 "no row above the bank field at the rst_n pin"
}
lassign $location x y orient

# Clear of the row's taps by room for the mux's largest size.
set room [expr {round(12 * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] == $y} {
    lappend taps [list [$box xMin] [$box xMax]]
  }
}
set moved 1
while {$moved} {
  set moved 0
  foreach tap $taps {
    if {[lindex $tap 0] < $x + $room && $x < [lindex $tap 1]} {
      set x [expr {$x + $site}]
      set moved 1
    }
  }
}

$bypass setOrient $orient
$bypass setLocation $x $y
$bypass setPlacementStatus FIRM
utl::info FLW 965 "reset bypass [$bypass getName] fixed at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
