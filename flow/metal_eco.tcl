# METAL REVISION 1
# The change is made on the drop's final database with spare cells and wiring
# alone. No cell is added, removed, moved or resized, and fill stays, so the
# base layers are those of metal revision 0.
read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PWB_SRAM_LIB)
read_db $::env(PWB_ODB_IN)

source $::env(PWB_NET_LOAD_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(PWB_ECO_DIR)

# Timing on extracted parasitics, for the choice of input and the report
set ::clock_tree_built 1
read_sdc constraints/pwb_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/cut_resistance.tcl
extract_parasitics -ext_model_file $::env(PWB_RCX_MAX)
write_spef $eco_dir/before.spef
read_spef $eco_dir/before.spef
report_worst_slack -max -digits 3

# CELLS BEFORE THE CHANGE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARES
# Free spares by kind, from the names that flow/spares.tcl gives them
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_([a-z0-9]+)$} [$inst getName] -> group kind] && $kind ne "tie"} {
    if {[string match diode* $kind]} {
      set kind diode
    }
    dict lappend spares $kind $inst
  }
}
set used {}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# The free spare nearest a point, of any kind in the list, as {inst kind
# distance}, or an empty list
proc nearest_spare {kinds point} {
  global spares
  set best {}
  foreach kind $kinds {
    foreach inst [dict get $spares $kind] {
      set d [distance [center $inst] $point]
      if {$best eq "" || $d < [lindex $best 2]} {
        set best [list $inst $kind $d]
      }
    }
  }
  return $best
}

# Takes the free spare nearest a point, of any kind in the list: an AND 141 um
# away, taken while a mux stood nearer, loaded its input's driver over the
# slew and load limits (r141). The inputs named are freed from the group's
# tie, and the spare is noted for the report.
proc take_spare {kinds point purpose pins} {
  global spares used dbu
  lassign [nearest_spare $kinds $point] best best_kind best_distance
  if {$best eq ""} {
    utl::error FLW 1001 "no free spare of [join $kinds { or }] for $purpose"
  }
  dict set spares $best_kind [lsearch -all -inline -not -exact [dict get $spares $best_kind] $best]
  $best setDoNotTouch 0
  foreach pin $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  lappend used [list $best $best_kind $point $purpose]
  utl::info FLW 1002 "[$best getName] for $purpose, [format %.1f [expr {$best_distance / 1000.0}]] um from its logic"
  return $best
}

# The HI output of a spare's own group tie, as a net
proc tie_high {spare} {
  set block [ord::get_db_block]
  regexp {^(spare_g\d+)_} [$spare getName] -> group
  set tie [$block findInst ${group}_tie]
  set iterm [$tie findITerm HI]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block ${group}_tie_high]
    $tie setDoNotTouch 0
    $iterm connect $net
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    touch $net
  }
  $iterm getNet
}

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# The one register whose name, without escapes, starts with the prefix
proc register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1003 "expected one register $prefix, found [llength $found]"
  }
  lindex $found 0
}

global_route -start_incremental

# WRITE WAKE
# The core's acknowledge of a write, high until the APB request falls, and
# the write flag, joined beside their registers. A spare buffer drives the
# wake across the band to the pick.
set acknowledge [register {u_apb.acknowledge$}]
set write [register {u_apb.reg_write$}]
set acknowledge_net [[$acknowledge findITerm Q] getNet]
set write_net [[$write findITerm Q] getNet]
set point [pin_center [list [$acknowledge findITerm Q] [$write findITerm Q]]]
set gate [take_spare and2 $point "the write wake" {A B}]
set wake_source [odb::dbNet_create $block eco_write_wake_source]
[$gate findITerm A] connect $acknowledge_net
[$gate findITerm B] connect $write_net
[$gate findITerm X] connect $wake_source
set driver [take_spare {buf4} [center $gate] "the write wake's driver" {A}]
set wake [odb::dbNet_create $block eco_write_wake]
[$driver findITerm A] connect $wake_source
[$driver findITerm X] connect $wake
foreach net [list $acknowledge_net $write_net $wake_source $wake] {
  touch $net
}
set not_wake ""
set join_count 0

# JOINS
# A join makes the value at an input pin v | wake (or) or v & ~wake (and).
# The pick loop leaves little slack at the stall flops, so a join is pushed
# back through gates that drive only the path, by the rules below, until
# every join has the slack for a spare gate and its wires. Each rule lists
# alternatives, and each alternative its terms: one pin of a list, with the
# join it needs there.
set join_slack 1.5

# A gate is taken as F or ~F, where F is an AND of OR groups (o) or an OR of
# AND groups (a), from its name. and4 is four groups of one under an AND,
# o211ai three groups under an AND, inverted. An input that the gate inverts
# (nor2b's B_N, a21boi's B1_N) is marked with a ~.
proc gate_groups {function} {
  set letters {A B C D E}
  if {[regexp {^(and|nand|or|nor)([234])b$} $function -> kind count]} {
    set groups [lmap pin [lrange $letters 0 [expr {$count - 1}]] { list $pin }]
    if {$kind in {and nand}} {
      lset groups 0 [list ~A_N]
    } else {
      lset groups end [list ~[lindex $letters [expr {$count - 1}]]_N]
    }
    switch -- $kind {
      and { return [list o $groups 0] }
      nand { return [list o $groups 1] }
      or { return [list a $groups 0] }
      nor { return [list a $groups 1] }
    }
  }
  switch -- $function {
    a21bo { return [list a {{A1 A2} {~B1_N}} 0] }
    a21boi { return [list a {{A1 A2} {~B1_N}} 1] }
    o21ba { return [list o {{A1 A2} {~B1_N}} 0] }
    o21bai { return [list o {{A1 A2} {~B1_N}} 1] }
  }
  if {[regexp {^(and|nand|or|nor)([234])$} $function -> kind count]} {
    set groups [lmap pin [lrange $letters 0 [expr {$count - 1}]] { list $pin }]
    switch -- $kind {
      and { return [list o $groups 0] }
      nand { return [list o $groups 1] }
      or { return [list a $groups 0] }
      nor { return [list a $groups 1] }
    }
  }
  if {[regexp {^([ao])([1-4]+)(oi|ai|o|a)$} $function -> kind sizes suffix]} {
    set groups {}
    foreach size [split $sizes {}] letter $letters {
      if {$size eq ""} {
        break
      }
      set group {}
      for {set index 1} {$index <= $size} {incr index} {
        lappend group $letter$index
      }
      lappend groups $group
    }
    return [list $kind $groups [expr {$suffix in {oi ai}}]]
  }
  switch -- $function {
    buf - clkbuf { return [list o {A} 0] }
    inv - clkinv { return [list o {A} 1] }
  }
  return {}
}

# For an output that must become v | wake (or) or v & ~wake (and), the joins
# needed at the inputs: alternatives, each a list of terms, each term one pin
# of a list with its join
proc join_rules {function mode} {
  set shape [gate_groups $function]
  if {$shape eq ""} {
    return {}
  }
  lassign $shape kind groups inverted
  if {$inverted} {
    set mode [expr {$mode eq "or" ? "and" : "or"}]
  }
  # One group takes the join, on its one pin or on every pin of it
  if {($kind eq "o" && $mode eq "and") || ($kind eq "a" && $mode eq "or")} {
    set alternatives {}
    foreach group $groups {
      lappend alternatives [lmap pin $group { list [list $pin] $mode }]
    }
    return $alternatives
  }
  # Every group takes the join, on one of its pins
  list [lmap group $groups { list $group $mode }]
}

proc pin_slack {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max
}

# A join also loads the value's driver with a spare's input and the wire to
# it. A nor3_1 that drove 7.3 fF at 0.45 ns reached 1.127 ns with its spare
# 62 um away (r167). The slew is taken to grow with the load, at 0.25 fF for
# each um to the nearest free spare, and a join must keep it within 0.75 ns.
set join_slew 0.75

proc join_slew_estimate {iterm mode} {
  set kinds [expr {$mode eq "or" ? {or2 mux2} : {and2 mux2}}]
  set nearest [lindex [nearest_spare $kinds [center [$iterm getInst]]] 2]
  if {$nearest eq ""} {
    return 1e9
  }
  set load [net_load [[$iterm getNet] getName]]
  set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
  set added [expr {0.0015 + 0.00025 * $nearest / [[ord::get_db_block] getDbUnitsPerMicron]}]
  expr {$slew * ($load + $added) / $load}
}

# The fewest joins, as {count {{iterm mode} ...}}, that give the input pin
# its join
proc join_plan {iterm mode depth} {
  global join_slack join_slew
  set best [list 1000 {}]
  if {[pin_slack $iterm] >= $join_slack && [join_slew_estimate $iterm $mode] <= $join_slew} {
    set best [list 1 [list [list $iterm $mode]]]
  }
  set net [$iterm getNet]
  if {$depth == 0 || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return $best
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_\d+$} [[$driver getMaster] getName] -> function]} {
    return $best
  }
  foreach alternative [join_rules $function $mode] {
    set count 0
    set joins {}
    foreach term $alternative {
      lassign $term pins term_mode
      set term_best [list 1000 {}]
      foreach pin $pins {
        set pin_mode $term_mode
        if {[string index $pin 0] eq "~"} {
          set pin [string range $pin 1 end]
          set pin_mode [expr {$term_mode eq "or" ? "and" : "or"}]
        }
        set found [join_plan [$driver findITerm $pin] $pin_mode [expr {$depth - 1}]]
        if {[lindex $found 0] < [lindex $term_best 0]} {
          set term_best $found
        }
      }
      incr count [lindex $term_best 0]
      lappend joins {*}[lindex $term_best 1]
    }
    if {$count < [lindex $best 0]} {
      set best [list $count $joins]
    }
  }
  return $best
}

# One join through a spare: an OR with the wake, or an AND with its
# complement, or else a mux that the wake switches to the group's tie
proc make_join {iterm mode purpose} {
  global block wake not_wake
  set point [center [$iterm getInst]]
  set value [$iterm getNet]
  global join_count
  incr join_count
  set joined [odb::dbNet_create $block "eco_join_$join_count"]
  if {$mode eq "or"} {
    set gate [take_spare {or2 mux2} $point $purpose {A B A0 A1 S}]
  } else {
    set gate [take_spare {and2 mux2} $point $purpose {A B A0 S}]
  }
  $iterm disconnect
  switch -glob -- [[$gate getMaster] getName] {
    *__or2_* {
      [$gate findITerm A] connect $value
      [$gate findITerm B] connect $wake
    }
    *__and2_* {
      if {$not_wake eq ""} {
        set inverter [take_spare inv $point "the complement of the write wake" {A}]
        set not_wake [odb::dbNet_create $block eco_write_wake_n]
        [$inverter findITerm A] connect $wake
        [$inverter findITerm Y] connect $not_wake
        touch $not_wake
      }
      [$gate findITerm A] connect $value
      [$gate findITerm B] connect $not_wake
    }
    *__mux2_* {
      [$gate findITerm A0] connect $value
      [$gate findITerm S] connect $wake
      if {$mode eq "or"} {
        set high [tie_high $gate]
        $high setDoNotTouch 0
        [$gate findITerm A1] connect $high
        $high setDoNotTouch 1
      }
    }
  }
  [$gate findITerm X] connect $joined
  $iterm connect $joined
  touch $value
  touch $joined
}

# STALL CLEARS
# Each bundle's stall flop takes D & ~wake, which clears the stall.
for {set bundle 0} {$bundle < 4} {incr bundle} {
  set flop [register "u_pick.stalled\[$bundle\]\$"]
  lassign [join_plan [$flop findITerm D] and 8] count joins
  if {$count >= 1000} {
    utl::error FLW 1004 "no join with $join_slack ns of slack and room for its load for the stall of bundle $bundle"
  }
  foreach join $joins {
    lassign $join iterm mode
    utl::info FLW 1005 "bundle $bundle: wake joined ($mode) at [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [format %.3f [pin_slack $iterm]] ns of setup slack, [format %.3f [join_slew_estimate $iterm $mode]] ns of slew expected"
  }
  foreach join $joins {
    lassign $join iterm mode
    make_join $iterm $mode "the stall clear of bundle $bundle"
  }
}
touch $wake

# WAKE AT THE JOINS
# The joins lie together beside the pick, far from the wake's driver, so a
# second spare buffer near them drives their wake inputs: with one driver the
# wake reached them at 1.125 ns of slew (r141).
set loads {}
foreach iterm [$wake getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $driver} {
    lappend loads $iterm
  }
}
set repeater [take_spare {buf4} [pin_center $loads] "the write wake at its joins" {A}]
set local_wake [odb::dbNet_create $block eco_write_wake_local]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $local_wake
}
[$repeater findITerm X] connect $local_wake
touch $local_wake

# Spare buffers at most 300 um apart carry the wake from its driver to that
# buffer: one wire across the band reached it at 1.19 ns of slew (r141).
lassign [center $driver] x0 y0
lassign [center $repeater] x1 y1
set stages [expr {int(ceil([distance [list $x0 $y0] [list $x1 $y1]] / (300.0 * $dbu))) - 1}]
set stage_net $wake
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {double($stage) / ($stages + 1)}]
  set point [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
  set buffer [take_spare {buf4} $point "the write wake's repeater $stage" {A}]
  set next_net [odb::dbNet_create $block eco_write_wake_$stage]
  [$buffer findITerm A] connect $stage_net
  [$buffer findITerm X] connect $next_net
  touch $next_net
  set stage_net $next_net
}
[$repeater findITerm A] connect $stage_net

# METAL REVISION 1
# Bit 12 of CAPS is taken from the HI output of its own tie cell
set tie [$block findInst {u_regs.u_metal_revision.g_bit\[0\].u_tie}]
set gate [$block findInst {u_regs.u_metal_revision.g_bit\[0\].u_gate}]
if {$tie eq "NULL" || $gate eq "NULL"} {
  utl::error FLW 1006 "metal revision cells of bit 12 not found"
}
$tie setDoNotTouch 0
$gate setDoNotTouch 0
set low_net [[$gate findITerm A] getNet]
set high_net [[$tie findITerm HI] getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block eco_metal_revision_high]
  [$tie findITerm HI] connect $high_net
}
[$gate findITerm A] disconnect
[$gate findITerm A] connect $high_net
touch $high_net
if {[llength [$low_net getITerms]] == 1} {
  if {[$low_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$low_net getWire]
  }
  [$tie findITerm LO] disconnect
  odb::dbNet_destroy $low_net
} else {
  touch $low_net
}
$tie setDoNotTouch 1
$gate setDoNotTouch 1

# ROUTING
proc route_touched {} {
  global touched
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1007 "[dict size $touched] nets routed again"
  global_route -end_incremental
  source $::env(PWB_METAL_ROUTE_TCL)
}
route_touched

# ANTENNAS
# A net that breaks the rule gets a spare diode beside its gate and is routed
# again. No diode cell can be added in a metal-only change.
for {set round 1} {$round <= 3} {incr round} {
  set failing {}
  foreach net [dict values $touched] {
    if {[check_antennas -net [$net getName]] > 0} {
      lappend failing $net
    }
  }
  if {$failing eq ""} {
    break
  }
  set touched [dict create]
  global_route -start_incremental
  foreach net $failing {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    set diode [take_spare diode [pin_center $loads] "the antenna of [$net getName]" {}]
    [$diode findITerm DIODE] connect $net
    touch $net
  }
  route_touched
}
if {[check_antennas] > 0} {
  utl::error FLW 1008 "antenna violations remain after the spare diodes"
}
foreach item $used {
  [lindex $item 0] setDoNotTouch 1
}

# CELLS AFTER THE CHANGE
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    utl::error FLW 1009 "cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 1010 "cell $name was moved or resized"
  }
  dict unset cells_before $name
}
if {[dict size $cells_before] > 0} {
  utl::error FLW 1011 "[dict size $cells_before] cells were removed"
}

# SPARE USE
# Each spare taken, its distance from the logic it joins, and the free spares
# of each kind left within 150 um of that logic
set report [open $eco_dir/spares_used.tsv w]
puts $report "spare\tpurpose\tdistance_um\tfree_within_150_um"
foreach item $used {
  lassign $item inst kind point purpose
  set left {}
  foreach other_kind [lsort [dict keys $spares]] {
    set count 0
    foreach other [dict get $spares $other_kind] {
      if {[distance [center $other] $point] <= 150 * $dbu} {
        incr count
      }
    }
    lappend left "$other_kind $count"
  }
  puts $report "[$inst getName]\t$purpose\t[format %.1f [expr {[distance [center $inst] $point] / double($dbu)}]]\t[join $left {, }]"
}
close $report

# RESULT
extract_parasitics -ext_model_file $::env(PWB_RCX_MAX)
write_spef $eco_dir/after.spef
read_spef $eco_dir/after.spef
report_worst_slack -max -digits 3
global_connect
write_db $::env(PWB_ODB_OUT)
