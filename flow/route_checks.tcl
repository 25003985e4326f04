# One session for each mode and corner, as sign-off reads the layout.
set corner $::env(PWB_CORNER)
set mode $::env(PWB_MODE)
if {$corner eq "slow"} {
  read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
} else {
  read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $::env(PWB_SRAM_LIB)
read_db $::env(PWB_ODB)

# CONNECTIVITY
# Only the first session on the routed database counts the nets without wire.
if {$mode eq "func" && $corner eq "slow" && $::env(PWB_ROUTED)} {
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 20} {
        puts "ROUTE-CHECK unrouted_net [$net getName]"
      }
    }
  }
  puts "ROUTE-CHECK unrouted $unrouted"
}

# CONSTRAINTS
puts "ROUTE-CHECK sdc_begin"
set ::clock_tree_built 1
read_sdc constraints/pwb_$mode.sdc
puts "ROUTE-CHECK sdc_end"

# PARASITICS
# The routed design is extracted with the kit's rules for the corner, maximum
# RC at the slow corner and minimum at the fast one, as sign-off does. Before
# the design routes, the clock-tree database is timed on placement estimates,
# so that constraints and slack are still held.
if {$::env(PWB_ROUTED)} {
  source $::env(PWB_FLOW_DIR)/cut_resistance.tcl
  if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $::env(PWB_RCX_MAX)
  } else {
    extract_parasitics -ext_model_file $::env(PWB_RCX_MIN)
  }
  set spef $::env(PWB_LOG_DIR)/${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "ROUTE-CHECK parasitics extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "ROUTE-CHECK parasitics estimated"
}

check_setup -verbose -no_clock -generated_clocks -loops

# An input port that drives no timed pin is listed too. It is not counted,
# because it ends no path.
set listing $::env(PWB_LOG_DIR)/unconstrained_${mode}_$corner.txt
check_setup -verbose -unconstrained_endpoints > $listing
set unconstrained 0
set channel [open $listing]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    puts "ROUTE-CHECK unused_input $name"
    continue
  }
  puts "ROUTE-CHECK unconstrained_endpoint $name"
  incr unconstrained
}
close $channel
puts "ROUTE-CHECK unconstrained $unconstrained"

# SLACK
puts "ROUTE-CHECK setup [sta::format_time [sta::worst_slack_cmd max] 3]"
puts "ROUTE-CHECK hold [sta::format_time [sta::worst_slack_cmd min] 3]"
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -digits 3
report_checks -path_delay min -group_path_count 10 -digits 3
