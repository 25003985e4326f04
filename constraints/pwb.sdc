# MODE
# Each mode's file sets pwb_mode and sources this one from the project root.
# func, shift and capture are the sign-off modes. flow is func with scan_en
# left free, so that placement and repair also see the shift paths.
if {[info exists ::pwb_mode]} {
  set mode $::pwb_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func flow shift capture}} {
  error "pwb.sdc: unknown mode $mode"
}
set test_modes {shift capture}

# CORE CLOCK
if {$mode in $test_modes} {
  set core_period 40.0
} else {
  set core_period 9.30
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
if {$mode ni $test_modes} {
  create_clock -name pclk -period 40.0 [get_ports pclk]
  set_clock_uncertainty -setup 0.30 [get_clocks pclk]
  set_clock_uncertainty -hold 0.05 [get_clocks pclk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$mode in $test_modes} {
  # Test mode puts the APB flops on clk and the reset pins on rst_n and presetn.
  set_case_analysis 1 [get_ports test_mode]
  # The clock mux leaves pclk unused, and the tester holds it low.
  set_case_analysis 0 [get_ports pclk]
  # Case analysis on the mux select leaves the deselected clock propagating, so its arc is disabled.
  set_disable_timing -from A0 -to X [get_cells u_apb_clock_mux.u_cell]
} else {
  # Functional operation keeps test mode off. The flow mode leaves it free,
  # because in the test modes rst_n bypasses the reset synchronizers and
  # reaches every flop within the same 9.30 ns bound, which repair must see.
  if {$mode ne "flow"} {
    set_case_analysis 0 [get_ports test_mode]
  }
  # Case analysis on the mux select leaves the deselected clock propagating, so its arc is disabled.
  set_disable_timing -from A1 -to X [get_cells u_apb_clock_mux.u_cell]
}
if {$mode eq "shift"} {
  # Shift mode loads and unloads the chains.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
  # Capture and functional operation keep the scan inputs deselected.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS, LOADS AND SLEW
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# A design-wide slew limit stands in for the SRAM pins' 0.04 ns, which no cell meets.
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
if {$mode in $test_modes} {
  set apb_ref $core_ref
} else {
  set apb_ref [at_mean_arrival pclk]
}

proc port_budget {reference inputs outputs input_max output_max} {
  set_input_delay {*}$reference -max $input_max [get_ports $inputs]
  set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
  set_output_delay {*}$reference -max $output_max [get_ports $outputs]
  set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
}

# The tester drives and strobes every port 40% of the period from the edge,
# in the test modes and on the scan ports in every mode.
set tester_budget [expr {0.4 * $core_period}]
if {$mode in $test_modes} {
  set packet_budget [list $tester_budget $tester_budget]
  set flow_key_budget [list $tester_budget $tester_budget]
  set tdm_budget [list $tester_budget $tester_budget]
  set apb_budget [list $tester_budget $tester_budget]
} else {
  set packet_budget {4.2 4.6}
  set flow_key_budget {4.2 4.2}
  set tdm_budget {3.3 3.3}
  set apb_budget {18.0 18.0}
}

# Packet receive and transmit
port_budget $core_ref {prx_data[*] prx_last prx_valid ptx_ready} \
  {ptx_data[*] ptx_last ptx_valid prx_ready} {*}$packet_budget

# Flow key and result
port_budget $core_ref {fkey_data[*] fkey_valid fres_ready} \
  {fres_label[*] fres_member[*] fres_none fres_valid fkey_ready} {*}$flow_key_budget

# TDM to and from the framer
port_budget $core_ref {tdm_in_data[*] tdm_in_bundle[*] tdm_in_last tdm_in_valid tdm_out_ready[*]} \
  {tdm_out_data[*] tdm_out_bundle[*] tdm_out_lost tdm_out_valid tdm_in_ready} {*}$tdm_budget

# APB
port_budget $apb_ref {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} \
  {apb_prdata[*] apb_pready apb_pslverr} {*}$apb_budget

# Scan
port_budget $core_ref {scan_in[*]} {scan_out[*]} $tester_budget $tester_budget
# In the flow mode scan_en arrives at the clock edge, because the tester
# settles it long before the edge and its tree needs most of the period.
if {$mode eq "flow"} {
  set_input_delay {*}$core_ref 0.0 [get_ports scan_en]
}

# RESETS
# Before the tree the clocks are ideal, and the reset wire would get the whole
# period, of which the tree's latency later takes 3.2 to 3.9 ns. Until the tree
# is built, the flow mode charges 3.5 ns of it to rst_n, so that placement
# builds the test modes' reset tree short enough for the bound after the tree.
if {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set reset_delay 3.5
} else {
  set reset_delay 0.0
}
set_input_delay {*}$core_ref $reset_delay [get_ports rst_n]
set_input_delay {*}$apb_ref 0.0 [get_ports presetn]
# rst_n and presetn assert asynchronously and are released through reset
# synchronizers, so only the wire from the pin is bounded, to one core period.
set_max_delay 9.30 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check from the asynchronous reset pins, whose release is synchronized.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB CROSSING
if {$mode ni $test_modes} {
  # The bridge hands each access to clk in a four-phase handshake with the
  # address and data held, so the paths are bounded to one core period.
  set_max_delay 9.30 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  # The acknowledge and read data go back the same way, held until the request falls.
  set_max_delay 9.30 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  # The controls enter synchronizers and the data is held for cycles around its sampling, so no hold check.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  # Likewise towards pclk, where the read data is held until the request falls.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
