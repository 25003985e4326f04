# RESET BRANCHES
# The design repair buffers the reset net behind the bypass mux as a tree of
# clusters, and a far cluster can hang off a branch that wanders through the
# band: in the base built at 8235ee7, rst_n reached tracker 0's flops through
# 1,730 um of buffers for 900 um of distance, and sign-off read the capture
# mode's recovery check there at -0.112 ns where the flow's timer read +0.054.
# Each leaf buffer whose endpoints miss the margin, worst first, is fed
# instead by a fresh chain of buffers, straight from the buffer of its path
# after the mux that gives the earliest estimated arrival, and buffers left
# without a load go. The old tree feeds one new chain, and later leaves tap
# the new chains, up to four times a buffer: 38 chains on the mux took the
# capture mode to -2.311 ns, and six on the tree's trunk slowed it by 0.19 ns.
set margin $::env(PWB_ECO_MARGIN)
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set span_um 250.0
set stage_ns 0.27
set gain_ns 0.3

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# One leaf at a time, from the worst path on, so that each choice sees the
# load that the chains before it put on the tree.
set moved {}
set tapped [dict create]
set trunk_taps 0
set done {}
set branches 0
for {set round 0} {$round < 16} {incr round} {
  set name ""
  foreach path_end [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set points [get_property $path_end points]
    set driver [get_pins -of_objects [get_nets -of_objects [get_property [lindex $points end] pin]] -filter "direction == output"]
    set leaf_name [get_full_name [get_cells -of_objects $driver]]
    if {[lsearch -exact $done $leaf_name] < 0} {
      set name $leaf_name
      break
    }
  }
  if {$name eq ""} {
    break
  }
  lappend done $name
  set leaf [$block findInst $name]
  if {![regexp {^sky130_fd_sc_hd__(clk)?buf_} [[$leaf getMaster] getName]]} {
    continue
  }
  set leaf_input [$leaf findITerm A]
  set leaf_point [inst_center $leaf]

  # Tap points are the old tree's outputs on the path from the mux on, before
  # the leaf,
  set taps {}
  set after_mux 0
  set leaf_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {$pin_name eq "$name/A"} {
      set leaf_arrival [get_property $point arrival]
      break
    }
    if {![regexp {^(.*)/([A-Z0-9_]+)$} $pin_name -> inst_name port]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[string match {sky130_fd_sc_hd__mux2_*} [[$inst getMaster] getName]] && $port eq "X"} {
      set after_mux 1
    }
    if {$after_mux && [string match {sky130_fd_sc_hd__buf_*} [[$inst getMaster] getName]]
        && [[$inst findITerm $port] isOutputSignal]} {
      if {![string match reset_branch_* [$inst getName]] && $trunk_taps == 0} {
        lappend taps [list $inst $port [get_property $point arrival]]
      }
    }
  }
  # and the new chains' buffers, wherever they run
  for {set number 1} {$number <= $branches} {incr number} {
    set inst [$block findInst reset_branch_$number]
    if {![dict exists $tapped reset_branch_$number] || [dict get $tapped reset_branch_$number] < 4} {
      lappend taps [list $inst X [get_property [get_pins reset_branch_$number/X] arrival_max]]
    }
  }
  if {$leaf_arrival eq "" || [llength $taps] == 0} {
    continue
  }

  # Earliest estimated arrival at the leaf
  set best {}
  foreach tap $taps {
    lassign $tap inst port arrival
    lassign [inst_center $inst] tap_x tap_y
    set length [expr {(abs($tap_x - [lindex $leaf_point 0]) + abs($tap_y - [lindex $leaf_point 1])) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / $span_um)))}]
    set estimate [expr {$arrival + $stages * $stage_ns}]
    if {$best eq "" || $estimate < [lindex $best 1]} {
      set best [list $tap $estimate $stages]
    }
  }
  lassign $best tap estimate stages
  if {$leaf_arrival - $estimate < $gain_ns} {
    continue
  }
  lassign $tap tap_inst tap_port
  dict incr tapped [$tap_inst getName]
  if {![string match reset_branch_* [$tap_inst getName]]} {
    incr trunk_taps
  }
  set tap_net [[$tap_inst findITerm $tap_port] getNet]
  set old_net [$leaf_input getNet]
  lassign [inst_center $tap_inst] tap_x tap_y
  lassign $leaf_point leaf_x leaf_y

  # The first buffer stands at the tap, and the others evenly on to the leaf
  set net $tap_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    incr branches
    set fraction [expr {$stage / double($stages)}]
    set buffer [odb::dbInst_create $block $buffer_master reset_branch_$branches]
    $buffer setLocation [expr {round($tap_x + $fraction * ($leaf_x - $tap_x))}] [expr {round($tap_y + $fraction * ($leaf_y - $tap_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block reset_branch_net_$branches]
    [$buffer findITerm X] connect $net
  }
  $leaf_input disconnect
  $leaf_input connect $net
  lappend moved $leaf
  utl::info FLW 1021 "$name fed from [$tap_inst getName]/$tap_port through $stages new buffers, estimated [format %.3f [expr {$leaf_arrival - $estimate}]] ns earlier"

  # Buffers left without a load go, back along the old branch
  while {[llength [$old_net getITerms]] == 1} {
    set driver [driver_iterm $old_net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match {sky130_fd_sc_hd__buf_*} [[$inst getMaster] getName]]} {
      break
    }
    set input_net [[$inst findITerm A] getNet]
    utl::info FLW 1022 "[$inst getName] removed without a load"
    set moved [lsearch -all -inline -not -exact $moved $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
  set driver [driver_iterm $old_net]
  if {$driver ne ""} {
    lappend moved [$driver getInst]
  }
}
utl::info FLW 1023 "$branches reset branch buffers placed"
