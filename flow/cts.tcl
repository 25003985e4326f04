# SMALL GATED CLOCKS
# The tree builder leaves a clock gate that drives ten registers or fewer
# without a buffer, which sign-off does not count as a tree, so each such
# gate gets one. It is kept from later repair.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set registers 0
  foreach load $loads {
    if {[[$load getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0 || $registers != [llength $loads] || $registers > 10} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [get_nets [$net getName]]]
  set_dont_touch $buffer
  utl::info FLW 940 "clock buffer [get_full_name $buffer] for $registers registers on [$net getName]"
}

# PORT BUDGETS AFTER THE TREE
# The constraints are read again once the tree is built, so that the port
# delays count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(PWB_SDC)

# SLEW AND LOAD MARGIN
# Nets that global routing will lengthen past their limits are buffered here,
# with room to spare, while the placer can still legalize the buffers and the
# first global route sees them. Added after global routing, such buffers are
# routed incrementally round the crowded mouths of the read channels.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25
detailed_placement

# SETUP AND HOLD REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/4_cts_wns.rpt
report_worst_slack -min -digits 3 >> $reports/4_cts_wns.rpt
report_tns -digits 3 > $reports/4_cts_tns.rpt
report_clock_skew -digits 3 > $reports/4_cts_skew.rpt
report_design_area > $reports/4_cts_area.rpt
