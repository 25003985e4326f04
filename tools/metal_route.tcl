# DETAILED ROUTE OF A METAL-ONLY CHANGE
# The router cures antenna violations with metal bridges alone here, since
# its usual cure may add diode or repeater cells.
detailed_route -output_drc $::env(PWB_DRC_REPORT) -droute_end_iter 64 -verbose 0 -bridge_antennas
