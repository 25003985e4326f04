include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FROZEN FLOORPLAN
# The protection revision keeps the base revision's outline, keep-out, banks,
# channel guides and pins, read from the base layout by flow/base_layout.tcl.
include $(RUN_DIR)/base/floorplan.mk
export PWB_BASE_MACROS = $(RUN_DIR)/base/macros.tcl
export PWB_BASE_PINS = $(RUN_DIR)/base/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/prot_macros.tcl
# The drop keeps release 1.1's rows, which end only where they enter the
# keep-out itself. With the row under the obstructions ended as in the base,
# three global-route trials with the spares in place left 55, 13 and 1,313
# gcell edges short, the last two with a density guide over the band under
# the keep-out, and these rows none (r117 to r120). Its router reached the
# pins under the obstructions' south edge with no violation (r100).
export PWB_ROW_TRIM = keepout

# GLOBAL ROUTE
# The drop's timing is repaired after detailed routing alone, on extracted
# parasitics. With the spares in place the global-route stage's repair read
# the test modes' reset paths 2.8 ns short by its estimate and added 3,180
# buffers and 40,000 um2 of cell area, which took the drop over its
# utilization goal (r120), and its reroutes left the short gcell edges of
# r117 to r119.
export SKIP_INCREMENTAL_REPAIR = 1

# CLOCK TREE REPAIR
# The drop's routed setup came out 1.06 ns under the estimate after the tree
# (+0.304 to -0.755 ns, r122), where the base's loses 0.41 ns, so the repair
# after the tree aims past zero. At 1.0 ns it left the drop at +0.195 ns after
# routing (r130); at 1.3 ns it ended lower (r132). With the realigner repairs
# 1.0 ns cost 17,800 um2 after the tree and took the drop to about 60.6% of
# the free area (r151). At 0.6 ns the repair reached +0.779 ns for 6,700 um2,
# and the routed repair and ECO ended at +0.204 ns functional with 59.5%
# (r161). Placing for timing with no repair kept, or giving spare slack back
# for area, saved area in placement and spent more after the tree (r158, r159).
export SETUP_SLACK_MARGIN = 0.6

# METAL REVISION AND SPARE CELLS
# The drop's base layers go to masks, so it carries spare cells and metal
# revision ties for changes in metal only.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_ties.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl

# CHANNEL GUIDES
# The drop takes the base's guide boxes, each with the density of its kind,
# read channel or other. The drop chose 50% and 40% first, for its 10% more
# cell area (r90 to r93), and the base has used them since release 1.2.
# With the stale-discard repair the drop's global route left 31 to 113 gcell
# edges short in the 40 um read channel between bank columns 2 and 3, below
# its mouth, and its routed setup slack fell to -1.16 ns. At 40% in the read
# channels as well, no edge is left short and that channel is no longer the
# tightest area (r218).
export PWB_BASE_READ_CHANNEL_DENSITY := $(PWB_READ_CHANNEL_DENSITY)
export PWB_READ_CHANNEL_DENSITY = 40
