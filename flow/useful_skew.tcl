# USEFUL SKEW
# A register whose inputs miss setup while its outputs' paths have time to
# spare is clocked later. On each clock leaf net, the loads among such
# registers are moved behind one clock delay buffer, chosen below. A port
# register keeps its clock, since sign-off holds its arrival near the mean of
# the port registers', and so does a register behind a clock gate's own net.
set margin $::env(PWB_ECO_MARGIN)
set dbu [$block getDbUnitsPerMicron]

# Delay of each buffer at the slow corner, from its Liberty view at 0.22 ns of
# input slew and 18 fF of load, about a leaf's few registers and their wire.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.47
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.63
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.03
}

proc worst_slack_of {paths} {
  set worst ""
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The registers that miss, grouped by their clock pin's net
set groups [dict create]
set seen [dict create]
set inputs [all_inputs]
set outputs [all_outputs]
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max 0 -sort_by_slack] {
  set pin [get_property $path_end endpoint]
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {$clock_pin eq "" || [get_property $pin lib_pin_name] in {RESET_B SET_B}} {
    continue
  }
  set clock_net [get_nets -of_objects $clock_pin]
  set clock_driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
  if {[llength $clock_driver] != 1
      || ![regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_\d+$} [get_property [get_cells -of_objects $clock_driver] ref_name]]
      || ![string match clkbuf_leaf_*_clk [get_full_name [get_cells -of_objects $clock_driver]]]} {
    continue
  }
  set data_pins [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
  set out_pins [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength [find_timing_paths -from $inputs -to $data_pins -path_delay max -unconstrained]] > 0
      || [llength [find_timing_paths -from $out_pins -to $outputs -path_delay max -unconstrained]] > 0} {
    continue
  }
  set in_slack [worst_slack_of [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]]
  if {$in_slack eq "" || $in_slack >= 0} {
    continue
  }
  set out_slack [worst_slack_of [find_timing_paths -from $out_pins -path_delay max -group_path_count 1]]
  if {$in_slack eq "" || $out_slack eq ""} {
    continue
  }
  dict lappend groups [get_full_name $clock_net] [list $cell $clock_pin $in_slack $out_slack]
}

# For each leaf, the shortest delay that takes its registers' inputs to the
# margin and leaves the margin on their outputs; failing that, the delay d
# that maximizes the least of (input slack + d) and (output slack - d), if it
# gains 0.05 ns or more.
set skewed 0
foreach net_name [dict keys $groups] {
  set members [dict get $groups $net_name]
  set before 1e9
  foreach member $members {
    set before [expr {min($before, [lindex $member 2])}]
  }
  set best_cell ""
  set best $before
  foreach {cell_name delay} $delay_cells {
    set least_in 1e9
    set least_out 1e9
    foreach member $members {
      lassign $member cell clock_pin in_slack out_slack
      set least_in [expr {min($least_in, $in_slack + $delay)}]
      set least_out [expr {min($least_out, $out_slack - $delay)}]
    }
    if {$least_in >= $margin && $least_out >= $margin} {
      set best_cell $cell_name
      set best [expr {min($least_in, $least_out)}]
      break
    }
    if {min($least_in, $least_out) > $best} {
      set best [expr {min($least_in, $least_out)}]
      set best_cell $cell_name
    }
  }
  if {$best_cell eq "" || $best - $before < 0.05} {
    continue
  }
  set pins {}
  set xs 0
  set ys 0
  foreach member $members {
    set inst [$block findInst [get_full_name [lindex $member 0]]]
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
    lappend pins [lindex $member 1]
  }
  set count [llength $members]
  set buffer [insert_buffer -buffer_cell $best_cell -net [get_nets $net_name] -load_pins $pins \
    -location [list [expr {$xs / $count / double($dbu)}] [expr {$ys / $count / double($dbu)}]] \
    -buffer_name skew_buf -net_name skew_net]
  set_dont_touch $buffer
  lappend skew_buffers [get_full_name $buffer]
  incr skewed
  utl::info FLW 958 "[get_full_name $buffer] ($best_cell) clocks $count registers of $net_name later:\
    worst input slack [format %.3f $before] ns, least of both sides [format %.3f $best] ns by the Liberty delay"
}
utl::info FLW 959 "useful skew on $skewed clock leaves"
