# INPUT PORT BUFFERS
# Setup repair can take out the buffer that stood between an input port and
# its logic, and sign-off wants a buffer, an inverter or a register at every
# input. One is put back on each such port, with every other cell locked,
# and only the changed nets are routed again.
# A port whose net still breaks an antenna rule gets a large buffer beside
# its loads, so that the wire from the pin ends on the buffer's gate. The
# router's diode did not cure fkey_data[146] in front of a hold delay cell's
# small gate, nor did a buffer at the pin, whose net kept the long met3 wire
# (the drop built at 8235ee7). Any other signal net that still breaks a rule
# gets the same buffer beside its loads: the router's diodes did not cure a
# met3 wire into a flop's D pin in the striper (u_striper._0922_, the drop
# built with the wait's and the bridge's repairs).
read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PWB_SRAM_LIB)
read_db $::env(PWB_ODB_IN)

set block [ord::get_db_block]
set buffers {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal|diode)}

global_route -start_incremental
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp $buffers [$master getName]] && ![$master isSequential]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -buffer_name port_buffer -net_name port_net]
  } elseif {[check_antennas -net [$net getName]] > 0} {
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength [$net getITerms]]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
      -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
      -buffer_name antenna_buffer -net_name antenna_net]
  } else {
    continue
  }
  set name [get_full_name $buffer]
  utl::info FLW 970 "[$bterm getName] gets $name"
  lappend added $name
}

# SIGNAL NETS THAT BREAK AN ANTENNA RULE
set report $::env(PWB_ODB_OUT).antenna.rpt
check_antennas -report_file $report
set file [open $report]
set violating {}
set gates {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    lappend violating $name
  } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
    set gate $inst_name
  } elseif {[string match *VIOLATED* $line]} {
    dict lappend gates $name $gate
  }
}
close $file
file delete $report
foreach name $violating {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "antenna report names net $name, which the database lacks"
  }
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [$iterm getName]]
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
  }
  set count [llength $loads]
  if {$count == 0} {
    utl::error FLW 973 "net $name breaks an antenna rule and has no load"
  }
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
    -buffer_name antenna_buffer -net_name antenna_net]
  set buffer_name [get_full_name $buffer]
  utl::info FLW 971 "net $name gets $buffer_name beside its loads for an antenna rule"
  lappend added $buffer_name
}

# CLOCK NETS THAT BREAK AN ANTENNA RULE
# A buffer in a clock net would add a level to the tree, so the tree's buffer
# or inverter whose gate breaks the rule is taken to the next size of its
# family instead, whose larger gate carries more metal. The router's diodes
# did not cure a met3 wire into a leaf buffer beside the keep-out (the drop
# built with the stale copy's repair).
foreach name [dict keys $gates] {
  if {[[$block findNet $name] getSigType] ne "CLOCK"} {
    continue
  }
  foreach inst_name [lsort -unique [dict get $gates $name]] {
    set inst [$block findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {![regexp $buffers $master] || ![regexp {^(.*)_(\d+)$} $master -> family size]} {
      utl::error FLW 974 "clock net $name breaks an antenna rule at $inst_name, a $master"
    }
    set next 0
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if {[regexp "^${family}_(\\d+)\$" [$other getName] -> other_size]
            && $other_size > $size && ($next == 0 || $other_size < $next)} {
          set next $other_size
        }
      }
    }
    if {$next == 0} {
      utl::error FLW 975 "clock net $name breaks an antenna rule at $inst_name, which has no larger size"
    }
    $inst swapMaster [[ord::get_db] findMaster ${family}_$next]
    utl::info FLW 976 "$inst_name on clock net $name taken from $master to ${family}_$next for an antenna rule"
    lappend added $inst_name
  }
}

# LEGALIZE AND ROUTE
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement

foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(PWB_DRC_REPORT) -droute_end_iter 64 -verbose 0
write_db $::env(PWB_ODB_OUT)
