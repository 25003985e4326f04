# SCAN CHAINS
# The flops are ordered along a serpentine over bands of the die, so that each
# chain is a compact stretch of it, and the order is cut into equal chains.
set block [ord::get_db_block]
set chains $::env(PWB_SCAN_CHAINS)
set band [expr {round(100.0 * [$block getDbUnitsPerMicron])}]

set flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 920 "only $count scan flops for $chains chains"
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out straight from another clock domain.
proc first_stage {inst} {
  regexp {(^|[./])stage1(\$|$)} [$inst getName]
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  utl::error FLW 922 "scan_en drives nothing"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lmap flop [lrange $flops $first $last] { lindex $flop 3 }]

  set end [expr {[llength $members] - 1}]
  while {$end > 0 && [first_stage [lindex $members $end]]} {
    incr end -1
  }
  if {$end != [llength $members] - 1} {
    set moved [lindex $members $end]
    set members [concat [lreplace $members $end $end] [list $moved]]
  }

  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set scan_in_net [$scan_in_port getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in_port connect $scan_in_net
  }
  [[lindex $members 0] findITerm SCD] connect $scan_in_net
  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    [[lindex $members $index] findITerm SCD] connect [output_net $block $previous]
  }

  # scan_out is gated by scan_en, so that it stays low in functional operation
  # and never shows an unreset flop's unknown value.
  set last [lindex $members end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [output_net $block $last]
  [$gate findITerm B] connect $scan_enable_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated_net

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $gated_net
  # The RTL ties scan_out low. Its tie cell goes once nothing else reads it.
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  utl::info FLW 921 "scan chain $chain: [llength $members] flops"
}

global_connect
