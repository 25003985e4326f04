# RESET BRANCHES
# The design repair buffers the reset net behind the bypass mux as a tree of
# clusters, and a far cluster can hang off a branch that wanders through the
# band: in the base built at 8235ee7, rst_n reached tracker 0's flops through
# 1,730 um of buffers for 900 um of distance, and sign-off read the capture
# mode's recovery check there at -0.112 ns where the flow's timer read +0.054.
# The last buffer of each path from rst_n that misses the margin, worst first,
# is fed instead by a fresh chain of buffers, straight from the buffer of its
# run (back to the port or to the last gate, such as the bypass mux) that
# gives the earliest estimated arrival, and buffers left without a load go.
# The old tree feeds two new chains, and later leaves tap the new chains of
# the same run's signal, up to four times a buffer: 38 chains on the mux took
# the capture mode to -2.311 ns, and six on the tree's trunk slowed it by
# 0.19 ns.
set margin $::env(PWB_ECO_MARGIN)
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set buffer_cells {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$}
set span_um 250.0
# A stage is taken at 0.30 ns, about the slowest that the base's chains
# showed. Chains of more than ten stages cross the crowded band, where the
# legalizer spread an eight-stage chain of the drop to 0.68 ns a stage.
set stage_ns 0.30
set gain_ns 0.3
set stages_max 10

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
# load that the chains before it put on the tree, up to 16 leaves fed.
set moved {}
set tapped [dict create]
set trunk_taps 0
set chain_root [dict create]
set done {}
set branches 0
set fed 0
while {$fed < 16} {

  # The leaf is the last buffer of the worst path whose leaf is not done yet,
  # and its run is the buffers before it back to the port or the last gate.
  set name ""
  foreach path_end [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set cells {}
    set input_arrival ""
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {![regexp {^(.*)/([A-Z0-9_]+)$} $pin_name -> inst_name port]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      if {[[$inst findITerm $port] isOutputSignal]} {
        lappend cells [list $inst $port $input_arrival [get_property $point arrival]]
      } else {
        set input_arrival [get_property $point arrival]
      }
    }
    set leaf_index -1
    for {set index 0} {$index < [llength $cells]} {incr index} {
      if {[regexp $buffer_cells [[[lindex $cells $index 0] getMaster] getName]]} {
        set leaf_index $index
      }
    }
    if {$leaf_index < 0} {
      continue
    }
    set run_start $leaf_index
    while {$run_start > 0 && [regexp $buffer_cells [[[lindex $cells [expr {$run_start - 1}] 0] getMaster] getName]]} {
      incr run_start -1
    }
    set leaf_name [[lindex $cells $leaf_index 0] getName]
    if {[lsearch -exact $done $leaf_name] < 0} {
      set name $leaf_name
      set root [expr {$run_start > 0 ? [[lindex $cells [expr {$run_start - 1}] 0] getName] : "rst_n"}]
      break
    }
  }
  if {$name eq ""} {
    break
  }
  lappend done $name
  set leaf [$block findInst $name]
  set leaf_input [$leaf findITerm A]
  set leaf_point [inst_center $leaf]
  set leaf_arrival [lindex $cells $leaf_index 2]

  # Tap points are the old tree's buffers of the run before the leaf, from
  # buf_4 up, since a chain on a buf_2 of the drop slowed it from 0.24 to
  # 0.46 ns, and the new chains' buffers that carry the same signal, wherever
  # they run
  set taps {}
  for {set index $run_start} {$index < $leaf_index} {incr index} {
    lassign [lindex $cells $index] inst port input output
    if {[regexp {^sky130_fd_sc_hd__buf_(\d+)$} [[$inst getMaster] getName] -> size] && $size >= 4 && $trunk_taps < 2
        && ![string match reset_branch_* [$inst getName]] && ![dict exists $tapped [$inst getName]]} {
      lappend taps [list $inst $port $output]
    }
  }
  for {set number 1} {$number <= $branches} {incr number} {
    set inst [$block findInst reset_branch_$number]
    if {$inst eq "NULL" || ![dict exists $chain_root reset_branch_$number]
        || [dict get $chain_root reset_branch_$number] ne $root} {
      continue
    }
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
  if {$leaf_arrival - $estimate < $gain_ns || $stages > $stages_max} {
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
    while {[$block findInst reset_branch_$branches] ne "NULL"} {
      incr branches
    }
    set fraction [expr {$stage / double($stages)}]
    set buffer [odb::dbInst_create $block $buffer_master reset_branch_$branches]
    dict set chain_root reset_branch_$branches $root
    $buffer setLocation [expr {round($tap_x + $fraction * ($leaf_x - $tap_x))}] [expr {round($tap_y + $fraction * ($leaf_y - $tap_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block reset_branch_net_$branches]
    [$buffer findITerm X] connect $net
  }
  $leaf_input disconnect
  $leaf_input connect $net
  lappend moved $leaf
  incr fed
  utl::info FLW 1021 "$name fed from [$tap_inst getName]/$tap_port through $stages new buffers, estimated [format %.3f [expr {$leaf_arrival - $estimate}]] ns earlier"

  # Buffers left without a load go, back along the old branch
  while {[llength [$old_net getITerms]] == 1} {
    set driver [driver_iterm $old_net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp $buffer_cells [[$inst getMaster] getName]]} {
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
