# DESIGN
export DESIGN_NAME = pwb
export DESIGN_NICKNAME = pwb
export PLATFORM = sky130hd
export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Synthesis runs outside the stock flow, which starts from its netlist.
export SYNTH_NETLIST_FILES = $(RUN_DIR)/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/pwb_flow.sdc
export PWB_SDC = $(SDC_FILE)

# MACROS
# Run-time copies of the SRAM views: the Liberty file without its 0.04 ns pin
# slew limit, and the LEF with an antenna gate area on every input pin.
export SRAM_VIEWS = $(RUN_DIR)/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline frozen with the RTL. The six bank columns fix the width at
# 2780 um. The height gives 53% utilization to the 823,425 um2 of cells placed
# in r68, which needs 1,553,600 um2 free after macros, halos and keep-out. A
# height of 1983 um leaves 1,553,928 um2, on a die of 5,512,740 um2. The
# keep-out is the north-east quarter of the width by a fifth of the height.
export DIE_AREA = 0 0 2780 1983
export CORE_AREA = 5.52 5.44 2774.48 1977.56
export PWB_KEEPOUT = 2085 1586.4 2780 1983
# Rows end where they enter the keep-out's routing obstructions, which reach
# 1 um further west and south than the keep-out (flow/floorplan.tcl).
export PWB_ROW_TRIM = obstruction
export MACRO_PLACE_HALO = 10 10
# The channel guides allow 50% of cells in the read channels and 40% in the
# others, so that more of the logic sits beside the banks and less crowds the
# band above them: with the guides of 30% and 20% the global-route stage left
# 265 gcell edges short (r106), with these none (r105).
export PWB_READ_CHANNEL_DENSITY = 50
export PWB_WRITE_CHANNEL_DENSITY = 40
export PWB_MOUTH = 40
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export PWR_NETS_VOLTAGES = vccd1 1.60
export GND_NETS_VOLTAGES = vssd1 0.0

# PINS
# The pins are frozen with the RTL: each is drawn where release 1.1's layout
# (run r86) has it, from the list that scripts/frozen_floorplan.py wrote from
# that layout's placed DEF, and fixed there.
export PWB_BASE_PINS = $(FLOW_DIR)/frozen/pwb_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/frozen_pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
# The west edge beside the band holds 420 pins in 531 um, so pins may stand
# one met3 track apart.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# SCAN
export PWB_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/channel_release.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PWB_SETUP_MARGIN = 0.0
export PWB_TNS_PERCENT = 100

# TEST-MODE RESET BYPASS
# The bypass mux of the core reset synchronizer is fixed at the top of the
# channel that carries rst_n north, the middle of the register field.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/reset_bypass.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/padding.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# Clusters of at most 12 sinks within 60 um keep the tree at 10 to 12 levels
# where the tree builder would otherwise make clusters of up to 29 sinks in
# crowded rows and go 19 levels deep.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 60

# GLOBAL ROUTE
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# A route that ends with gcell edges over their free tracks is kept and left
# to detailed routing, and the route checks count those edges against the
# pending list. Without this the stage stops when the repair's incremental
# routes tip the crowded channel mouths over (r82).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PWB_GRT_ADJUST_MET1 = 0.2
export PWB_GRT_ADJUST_MET2 = 0.2
export PWB_GRT_ADJUST_MET3 = 0.2
export PWB_GRT_ADJUST_MET4 = 0.2

# DETAILED ROUTE
# The routed repair aims past zero because the flow's timer reads long paths
# a few percent faster than sign-off's.
export PWB_RCX_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export PWB_ROUTED_SETUP_MARGIN = 0.10
export PWB_ROUTED_HOLD_MARGIN = 0.05
export PWB_ROUTED_SLEW_MARGIN = 10

# ANTENNAS
# The stock repair after global route runs without a margin, so it is left
# to flow/antennas.tcl. The router cures what remains.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
