set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner comes first because it sets the units. The SRAM view goes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
read_lef -library {*}[lrange $::env(SYNTH_LEFS) 1 end]
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Every register of the RTL stays, in its own polarity, so that the sign-off
# structure check and the equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)

# Logic is optimised across the module borders as in a flat build, and each
# cell keeps the path of its module, so that cells can be counted by unit.
set_keep_hierarchy -all -across

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
# Both revisions are built at high effort. At the default effort the drop's
# pick loop missed the clock by the estimate and by 0.4 ns after layout
# (r99), and the base came out 3% larger with less setup margin (r105).
synthesize -effort high -stages $::env(SYNTH_STAGES)

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat $::env(SYNTH_NETLIST)
write_netlist $out_dir/units.v
