include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FROZEN FLOORPLAN
# The protection revision keeps the base revision's outline, keep-out, banks,
# channel guides and pins, read from the base layout by flow/base_layout.tcl.
include $(RUN_DIR)/base/floorplan.mk
export PWB_BASE_MACROS = $(RUN_DIR)/base/macros.tcl
export PWB_BASE_PINS = $(RUN_DIR)/base/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prot_macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/prot_pins.tcl

# CHANNEL GUIDES
# The drop places about 10% more cell area in the same band, which overflows
# at the base's guide densities, so the channels between the banks take a
# larger share of the logic. Each base guide keeps its kind, read channel or
# other, and takes the drop's density for that kind.
export PWB_BASE_READ_CHANNEL_DENSITY := $(PWB_READ_CHANNEL_DENSITY)
export PWB_READ_CHANNEL_DENSITY = 50
export PWB_WRITE_CHANNEL_DENSITY = 40

# TEST-MODE RESET BYPASS
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/prot_reset.tcl

# CLOCK TREE
# In the fuller band the tree builder chose clusters of up to 29 sinks and
# went 19 levels deep, 0.8 ns later than the base, which the port budgets
# and the test modes' reset bound pay for. Clusters of at most 12 sinks
# within 60 um keep it at 10 to 12 levels.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 60
