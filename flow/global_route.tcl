source $::env(FLOW_DIR)/padding.tcl

# LAYER CAPACITY
set_global_routing_layer_adjustment met1 $::env(PWB_GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(PWB_GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(PWB_GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(PWB_GRT_ADJUST_MET4)
set_routing_layers -signal met1-met4 -clock met3-met4
