include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FROZEN FLOORPLAN
# The protection revision keeps the base revision's outline, keep-out, banks,
# channel guides and pins, read from the base layout by flow/base_layout.tcl.
include $(RUN_DIR)/base/floorplan.mk
export PWB_BASE_MACROS = $(RUN_DIR)/base/macros.tcl
export PWB_BASE_PINS = $(RUN_DIR)/base/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prot_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/prot_pins.tcl
