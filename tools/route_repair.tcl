# ROUTED REPAIR
# Sign-off extracts the routed layout with the kit's worst-case rules and cut
# resistances, where long nets come out slower than the global route's
# estimate. The routed design is extracted so and repaired, and the changed
# nets are routed again, by the place and route tool's own command.
source $::env(FLOW_DIR)/cut_resistance.tcl
repair_routed_timing \
  -setup_margin $::env(PWB_ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(PWB_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PWB_RCX_MAX)] \
  -design_args [list -slew_margin $::env(PWB_ROUTED_SLEW_MARGIN) -cap_margin $::env(PWB_ROUTED_SLEW_MARGIN)]
