# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
# Cells, registers, area and the estimated slack of the run
SYNTH_SUMMARY = grep -h 'FLOW-04[0-6]'

# PLACE AND ROUTE
# The stock flow runs on laypnr in place of openroad. Pictures and the
# signoff checks keep using openroad.
PNR_EXE ?= /usr/local/bin/laypnr
# The routed design is repaired on extracted parasitics by the tool's own
# command, as a hook after detailed routing.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/tools/route_repair.tcl
# The detailed route of a metal-only change, which may add no cell
METAL_ROUTE_TCL = tools/metal_route.tcl
# Overflow, hot spot and wire length of a global route
ROUTE_SUMMARY = grep -h -A2 -E 'GRT-(0096|9011|9012|0018)'
# Gcell edges left with more wires than free tracks by the last global route
# in a log, from the router's own verdict
ROUTE_SHORT_EDGES = awk -f tools/short_edges.awk

# SIMULATION AND EQUIVALENCE
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# VERSIONS
tool-versions:
	@$(SYNTH_EXE) --version | head -1
	@$(PNR_EXE) -version | head -1
	@$(SIM_EXE) --version 2>&1 | head -1
	@$(EQUIV_EXE) --version 2>&1 | head -1

.PHONY: tool-versions
