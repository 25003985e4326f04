# Worst setup slack of one mode at the slow corner, on extracted parasitics,
# for the ECO passes' keep-or-drop decision.
read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PWB_SRAM_LIB)
read_db $::env(PWB_ODB)
set ::clock_tree_built 1
read_sdc constraints/pwb_$::env(PWB_ECO_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/cut_resistance.tcl
set spef $::env(PWB_ECO_DIR)/score_$::env(PWB_ECO_MODE).spef
extract_parasitics -ext_model_file $::env(PWB_RCX_MAX)
write_spef $spef
read_spef $spef
file delete $spef
puts "ECO_SCORE $::env(PWB_ECO_MODE) [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
