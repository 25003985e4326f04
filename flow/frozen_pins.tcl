# FROZEN PINS
# Every signal pin is drawn where the frozen list puts it, and fixed, so the
# pin placer leaves it there. The base revision's list was written from
# release 1.1's placed layout (flow/frozen/pwb_pins.tcl), and the protection
# revision's from the base's placement database (flow/base_layout.tcl).
source $::env(PWB_BASE_PINS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach pin $base_pins {
  lassign $pin name layer_name west south east north
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "the base layout has pin $name, which this netlist lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}[lmap value [list $west $south $east $north] { expr {round($value * $dbu)} }]
  $bpin setPlacementStatus FIRM
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 962 "pin [$bterm getName] has no place in the base layout"
  }
}
