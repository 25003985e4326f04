include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FROZEN FLOORPLAN
# The protection revision keeps the base revision's outline, keep-out, banks,
# channel guides and pins, read from the base layout by flow/base_layout.tcl.
include $(RUN_DIR)/base/floorplan.mk
export PWB_BASE_MACROS = $(RUN_DIR)/base/macros.tcl
export PWB_BASE_PINS = $(RUN_DIR)/base/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prot_macros.tcl
# The drop keeps release 1.1's rows, which end only where they enter the
# keep-out itself. Its router reached the pins under the obstructions' south
# edge with no violation (r100), and with that row ended as in the base, the
# drop's placement moved and its global-route stage left 36 gcell edges short
# (r108).
export PWB_ROW_TRIM = keepout

# CHANNEL GUIDES
# The drop takes the base's guide boxes, each with the density of its kind,
# read channel or other. The drop chose 50% and 40% first, for its 10% more
# cell area (r90 to r93), and the base has used them since release 1.2.
export PWB_BASE_READ_CHANNEL_DENSITY := $(PWB_READ_CHANNEL_DENSITY)
