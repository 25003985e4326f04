# TEST-MODE HOLD
# In the test modes the APB flops take clk through the clock mux, later than
# the core flops, and the flow mode, which times them on pclk, cannot see the
# scan and port paths into them. Hold is repaired here on the shift mode's
# constraints, which capture mode shares for hold.
define_corners slow fast
read_liberty -corner slow $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(PWB_SRAM_LIB)
read_liberty -corner fast $::env(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(PWB_SRAM_LIB)
read_db $::env(PWB_ODB)

set ::clock_tree_built 1
read_sdc constraints/pwb_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $::env(PWB_ODB)
