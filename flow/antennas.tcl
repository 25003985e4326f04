# ANTENNA DIODES
# Diodes are sized against the rules with 30% in hand, because the later
# reroutes of repaired nets lengthen some wires again.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The guides and the timing estimate are written again with the diodes in.
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
