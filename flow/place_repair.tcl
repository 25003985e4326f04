# SETUP REPAIR
# Placement ends with a setup repair over both corners, then legalization.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PWB_SETUP_MARGIN) -repair_tns $::env(PWB_TNS_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_worst_slack -max > $reports/3_place_wns.rpt
report_tns > $reports/3_place_tns.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/3_place_paths.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -format end \
  -digits 3 > $reports/3_place_endpoints.rpt
report_design_area > $reports/3_place_area.rpt
