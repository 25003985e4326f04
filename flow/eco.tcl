# ECO on the routed database. Only resized cells move, and only their
# nets are routed again, so the clock tree and the rest of the wiring stay.
# A setup pass works at the slow corner and a hold pass at the fast one.
set check $::env(PWB_ECO_CHECK)
if {$check eq "hold"} {
  read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
  set rules $::env(PWB_RCX_MIN)
} else {
  read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
  set rules $::env(PWB_RCX_MAX)
}
read_liberty $::env(PWB_SRAM_LIB)
read_db $::env(PWB_ODB_IN)

# TIMING ON EXTRACTED PARASITICS
# One pass for each of sign-off's modes at the corner of its check. In the
# flow's own constraints both modes' paths stand together, and the test modes'
# reset paths would take the repair's attention away from the functional ones.
set mode $::env(PWB_ECO_MODE)
set ::clock_tree_built 1
read_sdc constraints/pwb_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/cut_resistance.tcl
set spef $::env(PWB_ECO_DIR)/${mode}_${check}.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set slack_type [expr {$check eq "hold" ? "min" : "max"}]
set slack_before [sta::worst_slack_cmd $slack_type]

# REPAIR
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The next size below current in its family that is still above original,
# or original itself
proc smaller_master {current original} {
  if {![regexp {^(.*)_(\d+)$} $current -> family size]
      || ![regexp {^(.*)_(\d+)$} $original -> original_family original_size]
      || $family ne $original_family} {
    return $original
  }
  set next $original_size
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" [$master getName] -> other]
          && $other > $next && $other < $size} {
        set next $other
      }
    }
  }
  return ${family}_$next
}

# Takes a new buffer out again, its loads back on its input's net, which is
# returned
proc take_out_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $in_net
}

# A buf_4 halfway from driver to load that drives the load's pin alone
proc insert_repeater {pin driver load} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst [get_full_name $driver]] getLocation] x0 y0
  lassign [[$block findInst [get_full_name $load]] getLocation] x1 y1
  return [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -buffer_name limit_repeater -net_name limit_repeater_net]
}

# Legalizes the cells that are new or of another master since the masters
# were noted, with all others locked, and routes their nets again.
proc route_changes {masters {moved {}} {removable {}}} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  lappend changed {*}$moved
  utl::info FLW 950 "ECO changed, added or moved [llength $changed] cells"
  source $::env(FLOW_DIR)/padding.tcl

  # A cell sized up where no site is free nearby would be moved away from its
  # nets, and a long net then breaks its slew and load limits, or a clock
  # leaf's slew limit. A resized cell that the legalizer moves further than
  # 12 rows, the distance that it warns of, is taken one size back, down to
  # its old master, and a new buffer of the removable list is taken out
  # again; the changed cells are then placed again from where they stood.
  set dbu [$block getDbUnitsPerMicron]
  set bound [expr {12 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set start [dict create]
  foreach inst $changed {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set rejoined {}
  while 1 {
    detailed_placement
    set far {}
    set gone {}
    foreach inst $changed {
      set name [$inst getName]
      lassign [dict get $start $name] x0 y0
      lassign [$inst getLocation] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $bound} {
        continue
      }
      if {$name in $removable} {
        lappend gone $inst
        utl::info FLW 966 "$name taken out again: it was moved [format %.1f [expr {double($distance) / $dbu}]] um"
      } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend far $inst
        utl::info FLW 957 "$name, [dict get $masters $name] before, was moved [format %.1f [expr {double($distance) / $dbu}]] um as [[$inst getMaster] getName]"
      }
    }
    if {[llength $far] + [llength $gone] == 0} {
      break
    }
    foreach inst $far {
      $inst swapMaster [[ord::get_db] findMaster [smaller_master [[$inst getMaster] getName] [dict get $masters [$inst getName]]]]
    }
    foreach inst $gone {
      set index [lsearch -exact $changed $inst]
      set changed [lreplace $changed $index $index]
      lappend rejoined [take_out_buffer $inst]
    }
    foreach inst $changed {
      lassign [dict get $start [$inst getName]] x0 y0 orient
      $inst setOrient $orient
      $inst setLocation $x0 $y0
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # The padding is a rule for new placement. Fill and diodes placed after the
  # first legalization may stand beside a tie cell, so the check runs without it.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement

  set nets [dict create]
  foreach net $rejoined {
    dict set nets [$net getName] $net
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 951 "ECO routes [dict size $nets] nets again"
  global_route -end_incremental
  detailed_route -output_drc $::env(PWB_DRC_REPORT) -droute_end_iter 64 -verbose 0

  # Rerouted nets can break the antenna rules again, so diodes go in where
  # they do and the router runs again, up to three times.
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $::env(PWB_DRC_REPORT) -droute_end_iter 64 -verbose 0
  }
  check_antennas
}

global_route -start_incremental
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
if {$check eq "hold"} {
  # No cell is sized down for hold, so that hold repair cannot take back a
  # driver sized up for its slew limit. The drivers pass comes after it.
  repair_timing -hold -hold_margin $::env(PWB_ECO_MARGIN) -skip_pin_swap -skip_size_down -verbose
} elseif {$check eq "size"} {
  # Sizing alone leaves every wire where it is, for paths that new buffers and
  # their detours would only lengthen.
  repair_timing -setup -setup_margin $::env(PWB_ECO_MARGIN) -sequence sizeup,swap -verbose
} elseif {$check eq "timing"} {
  # Setup repair with no design repair before it: in the drop, the design
  # repair's buffers on the functional reset tree were routed round the
  # crowded band and cost its recovery checks more than the pass won.
  repair_timing -setup -setup_margin $::env(PWB_ECO_MARGIN) -skip_pin_swap -verbose
} elseif {$check eq "limits"} {
  # Slew and load limits alone, broken where the router's antenna buffers
  # and diodes load long nets, with the pass's margin in percent
  repair_design -slew_margin $::env(PWB_ECO_MARGIN) -cap_margin $::env(PWB_ECO_MARGIN)
} elseif {$check eq "paths"} {
  # A buffer or inverter that takes 0.6 ns or more on a path under the margin
  # drives a long wire, and goes one size up. Two sizes up and from 0.4 ns,
  # the larger gates loaded a writer path's drivers and took it 0.24 ns below
  # the pass's start (the drop built with the stale copy's repair).
  set stages [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $::env(PWB_ECO_MARGIN) -sort_by_slack] {
    set input_arrival ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        set input_arrival [get_property $point arrival]
        continue
      }
      if {[get_property $pin direction] ne "output"} {
        set input_arrival [get_property $point arrival]
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {$input_arrival ne "" && [get_property $point arrival] - $input_arrival >= 0.6
          && [regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_\d+$} [get_property $cell ref_name]]} {
        dict set stages [get_full_name $cell] 1
      }
    }
  }
  foreach name [dict keys $stages] {
    set master [get_property [get_cells $name] ref_name]
    regexp {^(sky130_fd_sc_hd__[a-z]+)_(\d+)$} $master -> family size
    set sizes [lsort -integer -unique [lmap cell [get_lib_cells */${family}_*] {
      lindex [split [get_name $cell] _] end
    }]]
    set bigger ${family}_[lindex $sizes [expr {min([lsearch $sizes $size] + 1, [llength $sizes] - 1)}]]
    if {$bigger ne $master} {
      replace_cell $name $bigger
      utl::info FLW 968 "$name from $master to $bigger on a path under the margin"
    }
  }
} elseif {$check eq "keepout"} {
  source $::env(FLOW_DIR)/keepout_cells.tcl
} elseif {$check eq "branch"} {
  source $::env(FLOW_DIR)/reset_branch.tcl
} elseif {$check eq "skew"} {
  set skew_buffers {}
  source $::env(FLOW_DIR)/useful_skew.tcl
} elseif {$check eq "drivers"} {
  # Only the drivers over their limits below, after the hold passes: in the
  # drop built at e1b0fed the limit buffers on the hasher's key inputs ended
  # at buf_1, and sign-off found 18 pins up to 1.286 ns.
} else {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(PWB_ECO_MARGIN) -skip_pin_swap -verbose
}
if {$check in {keepout branch}} {
  route_changes $masters $moved
} elseif {$check eq "skew"} {
  # A clock delay buffer that cannot stand near its registers is taken out.
  route_changes $masters {} $skew_buffers
} else {
  route_changes $masters
}

# RESULT
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# DRIVERS STILL OVER THEIR LIMITS
# A net that the router takes round a crowded channel mouth can end over its
# slew or load limit, and the design repair's buffers are routed round the
# same way. Its driver is taken two sizes up instead.
# Where the revision sets a listing limit below the constraints' slew limit,
# the list takes in nets that sign-off's extraction reads slower.
if {[info exists ::env(PWB_ECO_SLEW_LISTING)] && $::env(PWB_ECO_SLEW_LISTING) ne ""} {
  set_max_transition $::env(PWB_ECO_SLEW_LISTING) [current_design]
}
set listing $::env(PWB_ECO_DIR)/${mode}_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $listing
set drivers [dict create]
set buffered {}
set repeaters {}
set channel [open $listing]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net_drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]

  # A load whose slew the wire makes, 0.25 ns or more above its driver's,
  # gets a repeater halfway: the base built at 4a3a136 had a buf_12 reach a
  # gate 700 um away at 0.87 ns by the flow and 1.012 ns at sign-off, where a
  # larger driver would not help.
  # The drop leaves it to the larger driver, since its 33 repeaters of the
  # keep-out pass alone cost the functional mode 0.7 ns (the drop at 8235ee7).
  if {$::env(PWB_ECO_REPEATERS) && [llength $net_drivers] == 1 && [get_property $pin direction] eq "input"
      && [get_property $pin slew_max] - [get_property $net_drivers slew_max] >= 0.25} {
    lappend repeaters [list $pin [get_cells -of_objects $net_drivers] [get_cells -of_objects $pin]]
    continue
  }
  foreach driver $net_drivers {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }

  # An input port's net gets a buffer at the pin.
  if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
    lappend buffered [get_nets -of_objects $pin]
  }
}
close $channel

# A hold pass sizes nothing up here: its cells would be left unplaced and
# unrouted, since it routes only its own changes. The drivers pass follows it.
# Neither do the keep-out and path passes: in the drop built with the stale
# copy's repair the keep-out pass's one move cost 3 ps, and the drivers that
# it sized then cost 0.22 ns, so the pass was dropped with the violations
# left.
if {$check in {hold keepout paths}} {
  set drivers [dict create]
  set buffered {}
  set repeaters {}
}

# A clock tree driver whose registers' clock pins read over the revision's
# clock slew target at this corner is taken two sizes up as well. Sign-off
# holds those pins to 150 ps at the typical corner, which the slow corner
# reads about 1.7 times as long: a gated clock's leaf inv_1 read 154 ps there
# and 0.261 ns here.
if {$check ni {hold keepout paths} && [info exists ::env(PWB_ECO_CLOCK_SLEW)] && $::env(PWB_ECO_CLOCK_SLEW) ne ""} {
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == CLK"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(PWB_ECO_CLOCK_SLEW)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_\d+$} [get_property $cell ref_name]]
          && ![[$block findInst [get_full_name $cell]] isDoNotTouch]} {
        dict set drivers [get_full_name $cell] 1
      }
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }

  # A larger driver behind an SRAM output, which it would take over that
  # pin's own load limit (r133), gets a buffer on its net, and so does a cell
  # that has no larger size. A logic gate is sized up like a buffer: a buf_8
  # behind an a2111oi_0 in the pick's start-up scan took its slew to 1.43 ns
  # and cost the functional mode 0.4 ns (the drop built with the wait's and
  # the bridge's repairs).
  set buffer_net [expr {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && [[[$source getInst] getMaster] isBlock]} {
        set buffer_net 1
      }
    }
  }
  if {$buffer_net} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend buffered [get_nets [[$iterm getNet] getName]]
      }
    }
    continue
  }
  set sizes [lsort -integer -unique [lmap cell [get_lib_cells */${family}_*] {
    lindex [split [get_name $cell] _] end
  }]]
  set index [expr {min([lsearch $sizes $size] + 2, [llength $sizes] - 1)}]
  set bigger ${family}_[lindex $sizes $index]
  if {$bigger ne $master} {
    replace_cell $name $bigger
    utl::info FLW 952 "$name from $master to $bigger for its slew or load limit"
  } elseif {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)$} $family]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend buffered [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
if {$check ni {hold keepout paths} && [dict size $drivers] + [llength $buffered] + [llength $repeaters] > 0} {
  global_route -start_incremental
  foreach net [lsort -unique $buffered] {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -buffer_name limit_buf -net_name limit_net]
    utl::info FLW 955 "[get_full_name $buffer] on [get_full_name $net], behind a gate, an SRAM output or an input port, for its slew or load limit"
  }
  foreach repeater $repeaters {
    lassign $repeater pin
    set buffer [insert_repeater {*}$repeater]
    utl::info FLW 956 "[get_full_name $buffer] halfway to [get_full_name $pin], for its slew"
  }
  route_changes $masters
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  report_worst_slack -max -digits 3

  # A driver that kept its old master, since no site near it was free for a
  # larger one, gets a repeater halfway to each of its loads still over the
  # listing limit, where one stands within 12 rows of that point. An antenna
  # diode stays on the net that it guards.
  set halfway {}
  report_check_types -max_slew -violators > $listing
  set channel [open $listing]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"
        || [string match *__diode_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net_drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $net_drivers] != 1} {
      continue
    }
    set driver [get_cells -of_objects $net_drivers]
    set driver_name [get_full_name $driver]
    set driver_inst [$block findInst $driver_name]
    if {![dict exists $drivers $driver_name] || $driver_inst eq "NULL"
        || [[$driver_inst getMaster] getName] ne [dict get $masters [$driver_inst getName]]} {
      continue
    }
    lappend halfway [list $pin $driver [get_cells -of_objects $pin]]
  }
  close $channel
  if {[llength $halfway] > 0} {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    set new_repeaters {}
    foreach repeater $halfway {
      lassign $repeater pin
      set buffer [insert_repeater {*}$repeater]
      lappend new_repeaters [get_full_name $buffer]
      utl::info FLW 967 "[get_full_name $buffer] halfway to [get_full_name $pin], whose driver could not be sized up"
    }
    route_changes $masters {} $new_repeaters
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    report_worst_slack -max -digits 3
  }
  report_check_types -max_slew -max_capacitance -violators
}

report_checks -path_delay $slack_type -digits 3
file delete $spef

# KEEP OR DROP
# The changed nets are routed round the crowded channel mouths, and a pass
# can lose more on the detours than its repair won (r83's capture pass went
# from +0.089 to -0.389 ns). Such a pass is dropped and the next one starts
# from the database this one was given.
# A limits, keep-out or drivers pass stands while the slack stays positive, or loses
# none where it was negative, since sign-off holds limits and router
# violations as hard as the slack.
# A drivers pass may also lose the revision's allowance from a negative
# slack: sign-off holds the limits as hard as the slack, and where the slack
# is short already, a few ps of it buy a check that passes.
set slack_after [sta::worst_slack_cmd $slack_type]
set allowance 0
if {$check eq "drivers" && [info exists ::env(PWB_ECO_DRIVERS_LOSS)] && $::env(PWB_ECO_DRIVERS_LOSS) ne ""} {
  set allowance [expr {$::env(PWB_ECO_DRIVERS_LOSS) * 1e-9}]
}
if {$slack_after < $slack_before - $allowance && !($check in {limits keepout drivers} && $slack_after >= 0)} {
  utl::warn FLW 953 "$mode $check pass dropped: worst slack [format %.3f [expr {$slack_before * 1e9}]] ns before it, [format %.3f [expr {$slack_after * 1e9}]] ns after"
} else {
  utl::info FLW 954 "$mode $check pass kept: worst slack [format %.3f [expr {$slack_before * 1e9}]] ns before it, [format %.3f [expr {$slack_after * 1e9}]] ns after"
  write_db $::env(PWB_ODB_OUT)
}
