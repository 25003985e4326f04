# GLOBAL ROUTE PROBE
# A trial global route of the placed design, to find where the channels overflow.
read_db $::env(PWB_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -congestion_report_file $::env(PWB_REPORT) -allow_congestion -verbose
