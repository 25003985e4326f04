# FLOW SETTINGS
RUN_DIR ?= build/pwb
# MEMBERS is the RTL's own unless given, as in make place MEMBERS=17.
MEMBERS ?=
THREADS ?= 8
FLOW_CONFIG ?= flow/config.mk
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/pwb.toml
ROUTE_CHECK_NAME ?= route_checks
# Sign-off's subsets write beside the run folder: build/signoff_early for the base.
CHECK_OUT = $(dir $(RUN_DIR))

# The protection revision's flow reads the base revision's layout.
PWB_REVISION ?= base
ifeq ($(PWB_REVISION),prot)
FLOW_CONFIG = flow/prot_config.mk
BASE_RUN_DIR = build/pwb
BASE_RESULTS = $(BASE_RUN_DIR)/orfs/results/sky130hd/pwb/base
PROT_FLOORPLAN = $(RUN_DIR)/base/floorplan.mk $(RUN_DIR)/base/macros.tcl flow/prot_config.mk flow/prot_macros.tcl flow/revision_ties.tcl
PROT_PLACE = $(RUN_DIR)/base/pins.tcl flow/spares.tcl
ROUTE_CHECK_NAME = route_checks_prot
HANDOFF_DIR = build/handoff/pwb_prot
LAYOUT_IMAGE = doc/pwb_prot_layout.png
# The drop's picture marks each spare group, which is too small to see at its scale.
MARK_SPARES = python3 scripts/mark_spares.py --def $(RUN_DIR)/final.def --image $(RUN_DIR)/layout.png --resolution 5.5
FLOORPLAN_CHECK_ARGS = --config $(RUN_DIR)/base/floorplan.mk --base $(BASE_RUN_DIR)/placed.def --utilization 57 --name check_floorplan_prot
# The drop's routed ECO first moves the cells whose pins under the keep-out's
# obstructions the router could not reach (r133). A sizing pass in the
# capture mode follows: the test modes' reset tree missed its bound by 1.22 ns
# after routing, and the capture setup pass's new buffers lengthened it to
# -1.505 ns, where sizing alone took it to -0.129 ns (r122). The limits pass
# repairs slew and load with the design repair. It stands, as the keep-out
# pass does, only if both modes keep positive slack or, from negative slack,
# lose none; its buffers on the reset nets took the test modes' reset bound to
# -1.06 ns (r135), so it has been dropped since (r136 to r138). The keep-out
# pass, which comes first, met -0.661 ns after the router in the drop built at
# 8235ee7 and was dropped under the older rule of positive slack alone. In
# that drop the functional setup passes took the functional mode from -0.506
# to +0.411 ns and the capture mode to -0.216 ns, so the branch pass and a
# second capture sizing pass follow them. That sizing pass aims 0.6 ns past
# zero: sign-off read the drop's test-mode paths from rst_n 0.39 ns below the
# flow's timer (+0.348 against -0.039 ns), 0.22 ns of it in the late clock
# arrival at the input delay's reference pin. A drivers pass comes last and
# takes drivers over their limits at the slow corner up again, since the hold
# passes left the limit buffers on the hasher's key inputs at buf_1 and
# sign-off found 18 pins up to 1.286 ns (the drop built at e1b0fed).
# The driver repair lists nets at 0.85 ns, since sign-off's extraction read the
# slew of a port's net 7% above the flow's (1.235 against 1.15 ns, r133), and
# an input buffer's long net to the hasher's key at 1.021 ns where the flow's
# listing at 0.9 ns did not take it in (the drop built with the wait's and the
# bridge's repairs).
# The skew pass clocks the registers whose inputs miss setup and whose
# outputs have time to spare later, through a clock delay buffer on their leaf
# (flow/useful_skew.tcl); a buffer that the legalizer cannot place within 12
# rows of its registers is taken out again, as most are in the crowded
# trackers. Those registers' scan inputs then need hold at the new clock
# arrival, which the shift hold pass gives. The functional timing passes
# repair setup without the design repair before it: in the drop built with the
# stale-discard repair the design repair's buffers on the functional reset
# tree were routed round the crowded band, took its recovery checks from
# +0.85 to -0.79 ns, and every functional setup pass was dropped.
# The drop's register clock pins are held to 0.23 ns at the slow corner, about
# 135 ps at sign-off's typical corner against its limit of 150 ps: the tree
# builder gives gated clocks' small trees inv_1 leaves, which read up to
# 154 ps there. A drivers pass may lose up to 0.02 ns from a negative slack.
# The paths pass after the keep-out pass takes each buffer or inverter of 0.6 ns
# or more on a functional path within 0.3 ns of zero one size up: the setup
# passes priced such steps out or were dropped, and sign-off read the read path
# from bank 6 into the playout at +0.101 ns, with a buf_2 and a buf_4 of 0.79
# and 0.92 ns on it (the drop built with the stale copy's repair).
ECO_SLEW_LISTING = 0.85
ECO_REPEATERS = 0
ECO_CLOCK_SLEW = 0.23
ECO_DRIVERS_LOSS = 0.02
ECO_PASSES = func:keepout:0 func:paths:0.3 func:skew:0.35 capture:size:0.35 capture:setup:0.35 func:timing:0.5 func:timing:0.5 func:size:0.2 capture:branch:0.35 capture:size:0.6 func:limits:0 capture:hold:0.05 func:hold:0.05 shift:hold:0.05 func:drivers:0
else ifeq ($(PWB_REVISION),m1)
# Metal revision 1 is laid out on the drop's final database, and only its
# metal changes.
FLOW_CONFIG = flow/prot_config.mk
DROP_RUN_DIR = build/prot/pwb
DROP_RESULTS = $(DROP_RUN_DIR)/orfs/results/sky130hd/pwb/base
ROUTE_CHECK_NAME = route_checks_m1
HANDOFF_DIR = build/handoff/pwb_prot_m1
PROT_FLOORPLAN =
PROT_PLACE =
else
PROT_FLOORPLAN =
PROT_PLACE =
FLOORPLAN_CHECK_ARGS = --base flow/frozen/pwb_floorplan.def
# Metal holes that sign-off's drc check found in the base, which name its nets
PWB_ROUTE_HOLES = flow/route_holes.txt
endif

# The base revision's values of the above. Every variable that a rule's
# targets or prerequisites name is set here, before the first rule, since make
# expands those when it reads the rule.
# The routed database that antenna check and fill start from, in both
# revisions: the one with the input port buffers and the contact repair
ROUTED_DONE = $(RUN_DIR)/mcon.done
HANDOFF_DIR ?= build/handoff/pwb
MARK_SPARES ?=
LAYOUT_IMAGE ?= doc/pwb_layout.png

include tools/tools.mk

PROJECT_DIR := $(CURDIR)
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
RCX_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# RTL_DIR may point at an exported revision, so that a run is not touched by edits in progress.
RTL_DIR ?= rtl
RTL_PACKAGE = $(RTL_DIR)/pwb_pkg.sv
RTL_TOP = $(RTL_DIR)/pwb.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE) $(RTL_TOP),$(sort $(wildcard $(RTL_DIR)/*.sv))) $(RTL_TOP)

VIEWS = $(RUN_DIR)/views
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
STAMPS = $(RUN_DIR)/stamps
ORFS_RESULTS = $(RUN_DIR)/orfs/results/sky130hd/pwb/base
ORFS_REPORTS = $(RUN_DIR)/orfs/reports/sky130hd/pwb/base
ORFS_LOGS = $(RUN_DIR)/orfs/logs/sky130hd/pwb/base
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(RUN_DIR))/orfs \
  RUN_DIR=$(abspath $(RUN_DIR)) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(THREADS) $(FLOW_TOOL_VARS)
ORFS_KEEP = -o $(abspath $(ORFS_RESULTS))/1_2_yosys.v -o $(abspath $(ORFS_RESULTS))/1_2_yosys.sdc

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE

# SRAM VIEWS
$(VIEWS)/$(SRAM).lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

$(VIEWS)/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

views: $(VIEWS)/$(SRAM).lib $(VIEWS)/$(SRAM).lef

# SYNTHESIS
SYNTH_DIR = $(RUN_DIR)/synth
export SYNTH_TOP = pwb
export SYNTH_RTL = $(RTL_FILES)
export SYNTH_PARAMETERS = $(if $(MEMBERS),MEMBERS=$(MEMBERS))
export SYNTH_SDC = constraints/pwb_func.sdc
export SYNTH_SDC_DIR = /opt/signoff
export SYNTH_LIBS = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/$(SRAM).lib
export SYNTH_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef
export SYNTH_THREADS = $(THREADS)
export SYNTH_OUT_DIR = $(SYNTH_DIR)
export SYNTH_STAGES = $(SYNTH_DIR)/stages
export SYNTH_NETLIST = $(RUN_DIR)/synth.v
# Scan twins are kept for the scan swap, and enable flops are left out because
# their scan twins cost twice the setup time of a mux flop.
export SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

$(STAMPS)/synth.sha: FORCE | views
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(VIEWS)/$(SRAM).lib $(VIEWS)/$(SRAM).lef,$(SYNTH_PARAMETERS) $(SYNTH_DONT_USE))

$(RUN_DIR)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	python3 flow/unit_cells.py --lib $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  --lib $(VIEWS)/$(SRAM).lib $(SYNTH_DIR)/units.v | tee $(SYNTH_DIR)/units.txt

synth: $(RUN_DIR)/synth.v

# Settings of the routed ECO stages, which metal revision 1 shares
ECO_DIR = $(RUN_DIR)/eco
ECO_ENV = PWB_ECO_DIR=$(ECO_DIR) PWB_DRC_REPORT=$(abspath $(ORFS_REPORTS))/5_route_drc.rpt \
  PWB_ROUTE_DRC_REPORT=$(abspath $(ORFS_REPORTS))/5_route_drc_before_eco.rpt \
  PWB_RCX_MAX=$(RCX_MAX) PWB_RCX_MIN=$(RCX_MIN) FLOW_DIR=flow PWB_SRAM_LIB=$(VIEWS)/$(SRAM).lib \
  SC_LIB_DIR=$(SC_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PWB_ECO_SLEW_LISTING=$(ECO_SLEW_LISTING) PWB_ECO_REPEATERS=$(ECO_REPEATERS) \
  PWB_ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) PWB_ECO_DRIVERS_LOSS=$(ECO_DRIVERS_LOSS)

ifneq ($(PWB_REVISION),m1)
# FLOORPLAN
FLOORPLAN_INPUTS = $(RUN_DIR)/synth.v $(SDC_FILES) flow/config.mk flow/floorplan.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl tools/tools.mk $(PROT_FLOORPLAN)

$(STAMPS)/floorplan.sha: FORCE | $(RUN_DIR)/synth.v $(PROT_FLOORPLAN)
	$(call stamp,$(FLOORPLAN_INPUTS),)

# The stock flow starts from the netlist copied in as its synthesis result.
# Under -o that file counts as older than anything, so the database made from
# the previous netlist is deleted, or the flow would keep placing it.
$(RUN_DIR)/floorplan.done: $(STAMPS)/floorplan.sha
	@mkdir -p $(ORFS_RESULTS)
	cp $(RUN_DIR)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/pwb_flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc
	$(ORFS) clean_floorplan
	$(ORFS) $(ORFS_KEEP) floorplan
	touch $@

floorplan: $(RUN_DIR)/floorplan.done

# PLACEMENT
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/frozen_pins.tcl flow/frozen/pwb_pins.tcl flow/reset_bypass.tcl flow/scan_stitch.tcl flow/channel_release.tcl flow/padding.tcl flow/place_repair.tcl flow/write_def.tcl $(PROT_PLACE)

$(STAMPS)/place.sha: FORCE | $(RUN_DIR)/floorplan.done $(PROT_PLACE)
	$(call stamp,$(PLACE_INPUTS),)

$(RUN_DIR)/placed.def: $(STAMPS)/place.sha $(RUN_DIR)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) $(ORFS_KEEP) place
	PWB_ODB=$(ORFS_RESULTS)/3_place.odb PWB_DEF=$@ $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(RUN_DIR)/write_def.log 2>&1

place: $(RUN_DIR)/placed.def

# CONGESTION PROBE
# A global route of the placed design, kept out of the stages, to judge the
# channel mouths.
$(RUN_DIR)/congestion.rpt: $(RUN_DIR)/placed.def
	PWB_ODB=$(ORFS_RESULTS)/3_place.odb PWB_REPORT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/congestion.tcl > $(RUN_DIR)/congestion.log 2>&1
	$(ROUTE_SUMMARY) $(RUN_DIR)/congestion.log

congestion: $(RUN_DIR)/congestion.rpt

# CLOCK TREE
# Each stage below runs one step of the stock flow with its do- target, so
# that the stock flow's own file dates never decide what is rebuilt.
# Hold in the test modes is repaired on the tree's database afterwards.
CTS_INPUTS = $(STAMPS)/place.sha flow/cts.tcl flow/padding.tcl flow/test_hold.tcl

$(STAMPS)/cts.sha: FORCE | $(RUN_DIR)/placed.def
	$(call stamp,$(CTS_INPUTS),)

$(RUN_DIR)/cts.done: $(STAMPS)/cts.sha $(RUN_DIR)/placed.def
	$(ORFS) clean_cts
	$(ORFS) do-cts
	PWB_ODB=$(ORFS_RESULTS)/4_cts.odb PWB_SRAM_LIB=$(VIEWS)/$(SRAM).lib SC_LIB_DIR=$(SC_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/test_hold.tcl > $(ORFS_LOGS)/4_2_test_hold.log 2>&1 \
	  || { tail -5 $(ORFS_LOGS)/4_2_test_hold.log; exit 1; }
	touch $@

cts: $(RUN_DIR)/cts.done

# GLOBAL ROUTE
# The router stops the stage on any overflow, and leaves the congestion report.
GROUTE_INPUTS = $(STAMPS)/cts.sha flow/global_route.tcl flow/antennas.tcl

$(STAMPS)/groute.sha: FORCE | $(RUN_DIR)/cts.done
	$(call stamp,$(GROUTE_INPUTS),)

$(RUN_DIR)/groute.done: $(STAMPS)/groute.sha $(RUN_DIR)/cts.done
	rm -f $(ORFS_RESULTS)/5_* $(RUN_DIR)/route.done $(RUN_DIR)/eco.done $(RUN_DIR)/fill.done $(RUN_DIR)/final.done
	$(ORFS) do-grt
	$(ROUTE_SUMMARY) $(ORFS_LOGS)/5_1_grt.log
	touch $@

groute: $(RUN_DIR)/groute.done

# DETAILED ROUTE
$(STAMPS)/route.sha: FORCE | $(RUN_DIR)/groute.done
	$(call stamp,$(STAMPS)/groute.sha tools/route_repair.tcl flow/cut_resistance.tcl,)

$(RUN_DIR)/route.done: $(STAMPS)/route.sha $(RUN_DIR)/groute.done
	rm -f $(RUN_DIR)/eco.done
	$(ORFS) do-5_2_route
	cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_2_route_before_eco.odb
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(ORFS_REPORTS)/5_route_drc_before_eco.rpt
	touch $@

route: $(RUN_DIR)/route.done

# ROUTED ECO
# The last setup misses are repaired on the routed database. The ECO reads
# the router's database and writes the one that fill starts from.
# Each pass is mode:check:margin. The setup passes aim 0.35 ns past zero,
# because sign-off read the worst paths of r70 and r71 0.2 ns short where the
# flow's timer had them met: the test modes' reset paths, and the read chain
# into the playout, whose launch and capture clocks part near the root. The
# capture pass serves shift mode too, and runs first, since its changes on the
# reset tree cost functional slack. A sizing pass follows for the pick loop,
# which new buffers and their detours only lengthen. The hold passes at the
# fast corner come last, for the input ports whose registers the tree clocks
# late (r83). In the base, the functional pass aims 0.5 ns past zero and runs
# twice: with one pass at 0.35 it stopped at +0.251 ns by the flow's timer and
# sign-off read +0.125 ns on the read chain into the playout (r107); the two
# passes end at +0.296 ns and sign-off reads +0.317 ns (r109). The branch
# pass comes first in the base and feeds the reset tree's far leaves from new
# chains (flow/reset_branch.tcl). The driver repair lists nets at 0.85 ns:
# sign-off read a bank's pin of the base built at 4a3a136 at 1.012 ns where
# the flow read 0.867 ns, at the end of a 700 um wire. A drivers pass comes
# last, as in the drop: a setup pass sized a limit buffer on a hasher key input
# down to buf_1, and sign-off read its net at 1.041 ns (the base built with the
# wait's and the bridge's repairs).
ECO_SLEW_LISTING ?= 0.85
ECO_REPEATERS ?= 1
# The base's register clock pins read at most 121.6 ps at sign-off's typical
# corner against 150 ps (r224), and its drivers pass lists no clock driver.
ECO_CLOCK_SLEW ?=
ECO_DRIVERS_LOSS ?= 0
ECO_PASSES ?= capture:branch:0.35 capture:setup:0.35 func:setup:0.5 func:setup:0.5 func:size:0.2 capture:hold:0.05 func:hold:0.05 func:drivers:0

# A setup pass is kept only if the functional and capture modes together did
# not fall further short of the passes' 0.35 ns target: the changed nets'
# detours can cost the other mode more than the pass won in its own (r84).
ECO_TARGET = 0.35
eco_score = for mode in func capture; do PWB_ODB=$(1) PWB_ECO_MODE=$$mode $(ECO_ENV) \
  $(PNR_EXE) -exit -no_init -threads 4 flow/eco_score.tcl 2>&1 | awk '/^ECO_SCORE/ { print $$3 }' & done \
  | awk 'NF { n++; short = $$1 - $(ECO_TARGET); if (short < 0) total += short } END { if (n != 2) exit 1; printf "%.4f\n", total }'
eco_worst = for mode in func capture; do PWB_ODB=$(1) PWB_ECO_MODE=$$mode $(ECO_ENV) \
  $(PNR_EXE) -exit -no_init -threads 4 flow/eco_score.tcl 2>&1 | awk '/^ECO_SCORE/ { print $$3 }' & done \
  | awk 'NF { n++; if (n == 1 || $$1 < worst) worst = $$1 } END { if (n != 2) exit 1; printf "%.4f\n", worst }'

$(STAMPS)/eco.sha: FORCE | $(RUN_DIR)/route.done
	$(call stamp,$(STAMPS)/route.sha flow/eco.tcl flow/eco_score.tcl flow/padding.tcl flow/keepout_cells.tcl flow/reset_branch.tcl flow/useful_skew.tcl,$(ECO_PASSES) $(ECO_TARGET) $(ECO_SLEW_LISTING) $(ECO_REPEATERS) $(ECO_CLOCK_SLEW) $(ECO_DRIVERS_LOSS))

$(RUN_DIR)/eco.done: $(STAMPS)/eco.sha $(RUN_DIR)/route.done
	@mkdir -p $(ECO_DIR)
	cp $(ORFS_RESULTS)/5_2_route_before_eco.odb $(ECO_DIR)/eco.odb
	score=$$($(call eco_score,$(ECO_DIR)/eco.odb)) || exit 1; echo "setup slack short of the target $$score ns before the passes"; \
	for pass in $(ECO_PASSES); do mode=$${pass%%:*}; check=$${pass#*:}; check=$${check%%:*}; \
	  rm -f $(ECO_DIR)/next.odb; \
	  PWB_ODB_IN=$(ECO_DIR)/eco.odb PWB_ODB_OUT=$(ECO_DIR)/next.odb PWB_ECO_MODE=$$mode PWB_ECO_CHECK=$$check PWB_ECO_MARGIN=$${pass##*:} \
	  $(ECO_ENV) $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/eco.tcl > $(ORFS_LOGS)/5_2_eco_$${mode}_$$check.log 2>&1 \
	  || { tail -5 $(ORFS_LOGS)/5_2_eco_$${mode}_$$check.log; exit 1; }; \
	  grep -h -E 'FLW-09(5[0-9]|6[67])|worst slack|DRT-0199|RSZ-00(32|38|39)' $(ORFS_LOGS)/5_2_eco_$${mode}_$$check.log; \
	  [ -f $(ECO_DIR)/next.odb ] || continue; \
	  if [ $$check = hold ]; then mv $(ECO_DIR)/next.odb $(ECO_DIR)/eco.odb; continue; fi; \
	  if [ $$check = limits ] || [ $$check = keepout ] || [ $$check = drivers ]; then \
	    before=$$($(call eco_worst,$(ECO_DIR)/eco.odb)) || exit 1; \
	    worst=$$($(call eco_worst,$(ECO_DIR)/next.odb)) || exit 1; \
	    if [ $$check = drivers ]; then loss=$(ECO_DRIVERS_LOSS); else loss=0; fi; \
	    if awk "BEGIN { exit !($$worst >= 0 || $$worst >= $$before - $$loss) }"; then \
	      echo "$$mode $$check pass kept: worst setup slack of both modes $$worst ns after it"; \
	      mv $(ECO_DIR)/next.odb $(ECO_DIR)/eco.odb; score=$$($(call eco_score,$(ECO_DIR)/eco.odb)) || exit 1; \
	    else echo "$$mode $$check pass dropped: worst setup slack of both modes $$worst ns after it"; fi; \
	    continue; \
	  fi; \
	  after=$$($(call eco_score,$(ECO_DIR)/next.odb)) || exit 1; \
	  if awk "BEGIN { exit !($$after >= $$score) }"; then \
	    echo "$$mode $$check pass kept: setup slack short of the target $$score ns before it, $$after ns after"; \
	    mv $(ECO_DIR)/next.odb $(ECO_DIR)/eco.odb; score=$$after; \
	  else \
	    echo "$$mode $$check pass dropped: setup slack short of the target $$score ns before it, $$after ns after"; \
	  fi; \
	done
	cp $(ECO_DIR)/eco.odb $(ORFS_RESULTS)/5_2_route.odb
	touch $@

eco: $(RUN_DIR)/eco.done
endif

# ANTENNAS
# Diodes go in after global route and the router cures what is left. This
# check reads the routed database by the technology's rules.
$(RUN_DIR)/antenna.rpt: $(ROUTED_DONE)
	PWB_ODB=$(ORFS_RESULTS)/5_2_route.odb PWB_REPORT=$@.new \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/antenna_check.tcl > $(RUN_DIR)/antenna.log 2>&1 \
	  || { tail -4 $(RUN_DIR)/antenna.log; exit 1; }
	mv $@.new $@

antenna: $(RUN_DIR)/antenna.rpt

ifneq ($(PWB_REVISION),m1)
# INPUT PORT BUFFERS
# Setup repair can take the buffer off an input port, as it did on two of
# the drop's (r100), so the flow of each revision puts one back on every
# input port that meets logic directly, on the routed database, before the
# antenna check and fill.

$(STAMPS)/ports.sha: FORCE | $(RUN_DIR)/eco.done
	$(call stamp,$(STAMPS)/eco.sha flow/port_buffers.tcl,)

$(RUN_DIR)/ports.done: $(STAMPS)/ports.sha $(RUN_DIR)/eco.done
	PWB_ODB_IN=$(ECO_DIR)/eco.odb PWB_ODB_OUT=$(ORFS_RESULTS)/5_2_route_ports.odb $(ECO_ENV) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/port_buffers.tcl > $(ORFS_LOGS)/5_2_port_buffers.log 2>&1 \
	  || { tail -5 $(ORFS_LOGS)/5_2_port_buffers.log; exit 1; }
	grep -h 'FLW-0970\|DRT-0199' $(ORFS_LOGS)/5_2_port_buffers.log
	touch $@
endif

# CONTACT REPAIR
# A routed via whose cut overlaps a cell's own contact, one that the cell's
# LEF leaves out, merges with it in the GDS into a cut longer than the kit
# allows (ct.1_b, two markers on one via in r110). The routed database is
# searched for such vias, each net found is routed again clear of the
# contact, and the stage fails if any is left. It changes nothing where it
# finds none. It starts from the port buffer step's database, never from its
# own result, so that it gives the same database when it runs again. A
# revision's list of metal holes that sign-off's drc check found
# (PWB_ROUTE_HOLES) joins the search's list, and those nets are routed again
# too, clear of the hole.
MCON_DIR = $(RUN_DIR)/mcon
MCON_SEARCH = python3 flow/mcon_overlaps.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

$(STAMPS)/mcon.sha: FORCE | $(RUN_DIR)/ports.done
	$(call stamp,$(STAMPS)/ports.sha flow/mcon_overlaps.py flow/mcon_fix.tcl flow/write_def.tcl $(PWB_ROUTE_HOLES),)

$(RUN_DIR)/mcon.done: $(STAMPS)/mcon.sha $(RUN_DIR)/ports.done
	@rm -rf $(MCON_DIR) && mkdir -p $(MCON_DIR)
	PWB_ODB=$(ORFS_RESULTS)/5_2_route_ports.odb PWB_DEF=$(MCON_DIR)/routed.def \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(MCON_DIR)/write_def.log 2>&1
	$(MCON_SEARCH) --def $(MCON_DIR)/routed.def > $(MCON_DIR)/overlaps.txt
	$(if $(PWB_ROUTE_HOLES),{ grep -v '^#' $(PWB_ROUTE_HOLES) || true; } >> $(MCON_DIR)/overlaps.txt)
	if [ -s $(MCON_DIR)/overlaps.txt ]; then \
	  PWB_ODB_IN=$(ORFS_RESULTS)/5_2_route_ports.odb PWB_ODB_OUT=$(ORFS_RESULTS)/5_2_route.odb PWB_OVERLAPS=$(MCON_DIR)/overlaps.txt $(ECO_ENV) \
	    $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/mcon_fix.tcl > $(MCON_DIR)/fix.log 2>&1 \
	    || { tail -5 $(MCON_DIR)/fix.log; exit 1; }; \
	  grep -h 'FLW-0980\|DRT-0199' $(MCON_DIR)/fix.log; \
	  PWB_ODB=$(ORFS_RESULTS)/5_2_route.odb PWB_DEF=$(MCON_DIR)/repaired.def \
	    $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $(MCON_DIR)/write_def_repaired.log 2>&1; \
	  $(MCON_SEARCH) --def $(MCON_DIR)/repaired.def > $(MCON_DIR)/left.txt; \
	  if [ -s $(MCON_DIR)/left.txt ]; then echo "vias still over a cell contact:"; cat $(MCON_DIR)/left.txt; exit 1; fi; \
	else cp $(ORFS_RESULTS)/5_2_route_ports.odb $(ORFS_RESULTS)/5_2_route.odb; fi
	touch $@

# The search must list the via of a bad case and pass a good one.
check-mcon-fails:
	@$(MCON_SEARCH) --def tests/cases/mcon_overlap_bad.def > $(RUN_DIR)/mcon_bad.txt
	@if [ -s $(RUN_DIR)/mcon_bad.txt ]; then echo "mcon_overlaps.py listed the bad via, as it must"; \
	else echo "mcon_overlaps.py missed the bad via"; exit 1; fi
	@$(MCON_SEARCH) --def tests/cases/mcon_overlap_good.def > $(RUN_DIR)/mcon_good.txt
	@if [ -s $(RUN_DIR)/mcon_good.txt ]; then echo "mcon_overlaps.py listed a via that lies on the cell's contact"; exit 1; \
	else echo "mcon_overlaps.py passed the via on the cell's contact, as it must"; fi

# FILL
ifneq ($(PWB_REVISION),m1)
$(RUN_DIR)/fill.done: $(ROUTED_DONE)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
else
# Metal revision 1 keeps the drop's fill.
$(RUN_DIR)/fill.done: $(ROUTED_DONE)
	cp $(ORFS_RESULTS)/5_2_route.odb $(ORFS_RESULTS)/5_route.odb
	cp $(DROP_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	touch $@
endif

fill: $(RUN_DIR)/fill.done

# FINAL VIEWS
# final.gds carries the pin shapes on datatype 20 as well, because the
# sky130 decks read pins there and the stream writer puts them on 16 only.
$(RUN_DIR)/final.done: $(RUN_DIR)/fill.done $(RUN_DIR)/antenna.rpt
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.def $(RUN_DIR)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(RUN_DIR)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(RUN_DIR)/final.sdc
	klayout -b -r flow/pin_datatypes.py -rd input=$(ORFS_RESULTS)/6_final.gds -rd output=$(RUN_DIR)/final.gds
	touch $@

final: $(RUN_DIR)/final.done

# ROUTE CHECKS
# The flow runs as far as it goes. The checks then fail on a stage that was
# not reached, a gcell edge over its free tracks when detailed routing
# starts, an unrouted net, a router or antenna violation, an
# unconstrained endpoint, a constraint that matches nothing, or negative slack
# in any mode at either corner, unless signoff/pending lists the item. Each
# mode and corner is timed in a session of its own, on the final parasitics,
# or on placement estimates of the clock-tree database while the design does
# not route.
ROUTE_CHECK_DIR = $(RUN_DIR)/route_checks

route-checks:
	-$(MAKE) --no-print-directory final
	@rm -rf $(ROUTE_CHECK_DIR) && mkdir -p $(ROUTE_CHECK_DIR)
	if [ -f $(RUN_DIR)/final.done ]; then odb=$(ORFS_RESULTS)/6_final.odb; routed=1; \
	elif [ -f $(RUN_DIR)/cts.done ]; then odb=$(ORFS_RESULTS)/4_cts.odb; routed=0; else exit 0; fi; \
	for mode in func shift capture; do for corner in slow fast; do \
	  PWB_MODE=$$mode PWB_CORNER=$$corner PWB_ODB=$$odb PWB_ROUTED=$$routed PWB_LOG_DIR=$(ROUTE_CHECK_DIR) \
	  PWB_RCX_MAX=$(RCX_MAX) PWB_RCX_MIN=$(RCX_MIN) PWB_FLOW_DIR=flow \
	  PWB_SRAM_LIB=$(VIEWS)/$(SRAM).lib SC_LIB_DIR=$(SC_LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/route_checks.tcl > $(ROUTE_CHECK_DIR)/$${mode}_$$corner.log 2>&1; \
	done; done
	-$(ROUTE_SHORT_EDGES) $(ORFS_LOGS)/5_1_grt.log > $(ROUTE_CHECK_DIR)/short_edges.txt
	python3 flow/route_checks.py --run $(RUN_DIR) --logs $(ROUTE_CHECK_DIR) \
	  --congestion $(ORFS_REPORTS)/congestion.rpt --short-edges $(ROUTE_CHECK_DIR)/short_edges.txt --drc $(ORFS_REPORTS)/5_route_drc.rpt --antenna $(RUN_DIR)/antenna.log \
	  --pending signoff/pending --name $(ROUTE_CHECK_NAME) --out $(ROUTE_CHECK_DIR)/results.json

# PROTECTION REVISION
# The final RTL drop is a patch to the frozen RTL and testbench, applied to
# copies, so that make still rebuilds the base revision unchanged. The drop
# runs the same flow in build/prot/pwb, at a thread count of its own so that
# it can run beside the base, and takes the base's outline, keep-out, banks,
# channel guides and pins from the base's floorplan and placement databases.
PROT_DIR = build/prot
PROT_RTL = $(PROT_DIR)/rtl
PROT_TB = $(PROT_DIR)/tb
PROT_RUN_DIR = $(PROT_DIR)/pwb
PROT_THREADS = 7
PROT_MAKE = $(MAKE) --no-print-directory -j1 PWB_REVISION=prot RUN_DIR=$(PROT_RUN_DIR) RTL_DIR=$(PROT_RTL) \
  THREADS=$(PROT_THREADS) DESIGN_JSON=design_prot.json SIGNOFF_CONFIG=signoff/pwb_prot.toml

$(PROT_RTL)/.applied: $(RTL_FILES) eco/pwb_prot_rtl.patch
	rm -rf $(PROT_RTL) && mkdir -p $(PROT_DIR)
	cp -r rtl $(PROT_RTL)
	patch -d $(PROT_DIR) -p1 --quiet --forward < eco/pwb_prot_rtl.patch
	touch $@

$(PROT_TB)/.applied: $(wildcard tb/*) eco/pwb_prot_tb.patch
	rm -rf $(PROT_TB) && mkdir -p $(PROT_DIR)
	cp -r tb $(PROT_TB)
	patch -d $(PROT_DIR) -p1 --quiet --forward < eco/pwb_prot_tb.patch
	touch $@

# Metal revision 1 is a late change to the drop made in metal only. Its RTL
# and testbench are patches on copies of the drop's, and its layout is a
# script on the drop's routed database.
M1_DIR = build/prot_m1
M1_RTL = $(M1_DIR)/rtl
M1_TB = $(M1_DIR)/tb

$(M1_RTL)/.applied: $(PROT_RTL)/.applied eco/pwb_prot_m1_rtl.patch
	rm -rf $(M1_RTL) && mkdir -p $(M1_DIR)
	cp -r $(PROT_RTL) $(M1_RTL) && rm $(M1_RTL)/.applied
	patch -d $(M1_DIR) -p1 --quiet --forward < eco/pwb_prot_m1_rtl.patch
	touch $@

$(M1_TB)/.applied: $(PROT_TB)/.applied eco/pwb_prot_m1_tb.patch
	rm -rf $(M1_TB) && mkdir -p $(M1_DIR)
	cp -r $(PROT_TB) $(M1_TB) && rm $(M1_TB)/.applied
	patch -d $(M1_DIR) -p1 --quiet --forward < eco/pwb_prot_m1_tb.patch
	touch $@

m1-sources: $(M1_RTL)/.applied $(M1_TB)/.applied

# The revision's layout starts from the drop's final database. Its scan
# chains are the drop's, as the stitch reported them.
M1_RUN_DIR = $(M1_DIR)/pwb
NET_LOAD_TCL = tools/net_load.tcl
M1_MAKE = $(MAKE) --no-print-directory -j1 PWB_REVISION=m1 RUN_DIR=$(M1_RUN_DIR) RTL_DIR=$(M1_RTL) \
  THREADS=$(PROT_THREADS) DESIGN_JSON=design_prot_m1.json SIGNOFF_CONFIG=signoff/pwb_prot_m1.toml \
  SCAN_REPORT=$(PROT_RUN_DIR)/orfs/logs/sky130hd/pwb/base/3_1_place_gp_skip_io.log

m1-synth: m1-sources
	$(M1_MAKE) synth

m1-%: m1-sources prot-final
	$(M1_MAKE) $*

prot-rtl: $(PROT_RTL)/.applied
prot-tb: $(PROT_TB)/.applied
prot-sources: prot-rtl prot-tb

prot-synth: prot-rtl
	$(PROT_MAKE) synth

# Every later stage of the drop needs the base placed first.
prot-%: prot-sources prot-synth $(RUN_DIR)/placed.def
	$(PROT_MAKE) $*

ifeq ($(PWB_REVISION),prot)

$(RUN_DIR)/base/floorplan.mk $(RUN_DIR)/base/macros.tcl &: $(BASE_RUN_DIR)/floorplan.done flow/base_layout.tcl
	@mkdir -p $(@D)
	PWB_ODB=$(BASE_RESULTS)/2_floorplan.odb PWB_BASE_PART=floorplan PWB_BASE_OUT=$(RUN_DIR)/base/floorplan.mk \
	  PWB_BASE_MACROS=$(RUN_DIR)/base/macros.tcl \
	  $(PNR_EXE) -exit -no_init -threads 1 flow/base_layout.tcl > $(RUN_DIR)/base/floorplan.log 2>&1 \
	  || { tail -5 $(RUN_DIR)/base/floorplan.log; exit 1; }

$(RUN_DIR)/base/pins.tcl: $(BASE_RUN_DIR)/placed.def flow/base_layout.tcl
	@mkdir -p $(@D)
	PWB_ODB=$(BASE_RESULTS)/3_place.odb PWB_BASE_PART=pins PWB_BASE_OUT=$@ \
	  $(PNR_EXE) -exit -no_init -threads 1 flow/base_layout.tcl > $(RUN_DIR)/base/pins.log 2>&1 \
	  || { tail -5 $(RUN_DIR)/base/pins.log; exit 1; }
endif

ifeq ($(PWB_REVISION),m1)
# The ECO reads the drop's final database and writes the routed database that
# the contact repair starts from. The revision's global route is the drop's,
# so the route checks read the drop's global-route log and congestion report,
# and the ECO's own detailed route stands for the route stage.
$(RUN_DIR)/base/floorplan.mk: $(DROP_RUN_DIR)/base/floorplan.mk
	@mkdir -p $(@D)
	cp $(DROP_RUN_DIR)/base/floorplan.mk $(DROP_RUN_DIR)/base/macros.tcl $(DROP_RUN_DIR)/base/pins.tcl $(@D)/

$(STAMPS)/ports.sha: FORCE
	$(call stamp,$(DROP_RUN_DIR)/final.def flow/metal_eco.tcl flow/cut_resistance.tcl $(METAL_ROUTE_TCL) $(NET_LOAD_TCL),)

$(RUN_DIR)/ports.done: $(STAMPS)/ports.sha | views $(RUN_DIR)/base/floorplan.mk
	@rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR) $(ORFS_RESULTS) $(ORFS_LOGS) $(ORFS_REPORTS)
	PWB_ODB_IN=$(DROP_RESULTS)/6_final.odb PWB_ODB_OUT=$(ORFS_RESULTS)/5_2_route_ports.odb PWB_METAL_ROUTE_TCL=$(METAL_ROUTE_TCL) PWB_NET_LOAD_TCL=$(NET_LOAD_TCL) $(ECO_ENV) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/metal_eco.tcl > $(ORFS_LOGS)/5_2_metal_eco.log 2>&1 \
	  || { tail -5 $(ORFS_LOGS)/5_2_metal_eco.log; exit 1; }
	grep -h 'FLW-10[01][0-9]\|worst slack\|DRT-0199' $(ORFS_LOGS)/5_2_metal_eco.log
	cp $(DROP_RUN_DIR)/orfs/logs/sky130hd/pwb/base/5_1_grt.log $(ORFS_LOGS)/5_1_grt.log
	cp $(DROP_RUN_DIR)/orfs/reports/sky130hd/pwb/base/congestion.rpt $(ORFS_REPORTS)/congestion.rpt
	touch $(RUN_DIR)/groute.done $(RUN_DIR)/route.done $@
endif

# HAND-OFF VIEWS
# Liberty models and SPEF for each corner, the abstract LEF, the netlist, the
# GDS and the constraints of every mode written out with this layout's
# figures, in a folder for each revision.
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory prot-handoff-views
	$(MAKE) --no-print-directory m1-handoff-views

handoff-views: $(RUN_DIR)/final.done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	for session in func:slow func:typical func:fast shift:slow capture:slow; do \
	  PWB_MODE=$${session%%:*} PWB_CORNER=$${session##*:} PWB_ODB=$(ORFS_RESULTS)/6_final.odb PWB_HANDOFF_DIR=$(HANDOFF_DIR) \
	  PWB_RCX_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane PWB_FLOW_DIR=flow \
	  PWB_SRAM_LIB=$(VIEWS)/$(SRAM).lib SC_LIB_DIR=$(SC_LIB_DIR) \
	  $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_DIR)/$${session%%:*}_$${session##*:}.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$${session%%:*}_$${session##*:}.log; exit 1; }; \
	done
	cp $(RUN_DIR)/final.gds $(HANDOFF_DIR)/pwb.gds
	@for view in pwb_slow.lib pwb_typical.lib pwb_fast.lib pwb_slow.spef pwb_typical.spef pwb_fast.spef pwb.lef pwb.v pwb.gds \
	  pwb_func.sdc pwb_shift.sdc pwb_capture.sdc; do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: missing $$view"; exit 1; }; done
	@ls -l $(HANDOFF_DIR)

# LAYOUT PICTURE
# The routed design once it routes, else the placed one.

$(LAYOUT_IMAGE): $(RUN_DIR)/placed.def $(wildcard $(RUN_DIR)/final.done) flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen PWB_IMAGE=$(RUN_DIR)/layout.png \
	  PWB_DEF=$$(if [ -f $(RUN_DIR)/final.done ]; then echo $(RUN_DIR)/final.def; else echo $(RUN_DIR)/placed.def; fi) \
	  PWB_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(VIEWS)/$(SRAM).lef" \
	  openroad -exit -no_init -no_splash flow/layout_image.tcl > $(RUN_DIR)/layout_image.log 2>&1
	$(MARK_SPARES)
	cp $(RUN_DIR)/layout.png $@

layout-image: $(LAYOUT_IMAGE)

# CHECKS
check-floorplan: $(RUN_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(RUN_DIR)/placed.def --config flow/config.mk $(FLOORPLAN_CHECK_ARGS) \
	  --pending signoff/pending --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(VIEWS)/$(SRAM).lef

check-floorplan-fails: $(RUN_DIR)/placed.def
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else echo "check_floorplan.py refused the bad floorplan, as it must"; fi
	@python3 scripts/check_floorplan.py --def $(RUN_DIR)/placed.def --config flow/config.mk --base tests/cases/floorplan_bad.def \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(VIEWS)/$(SRAM).lef > $(RUN_DIR)/floorplan_base_bad.txt || true
	@if grep -q '^FAIL  base banks' $(RUN_DIR)/floorplan_base_bad.txt; then \
	  echo "check_floorplan.py found the banks moved against a bad base, as it must"; \
	else echo "check_floorplan.py passed the banks against a bad base"; exit 1; fi

# Spares of the drop, as placed and in the final layout. In metal revision 1
# the spares that its change joined to logic are named.
SPARES_PLACED = $(RUN_DIR)/placed.def
SPARES_USED =
ifeq ($(PWB_REVISION),m1)
SPARES_PLACED = $(DROP_RUN_DIR)/placed.def
SPARES_USED = --used "$$(awk -F'\t' 'NR > 1 { printf "%s,", $$1 }' $(ECO_DIR)/spares_used.tsv)"
endif
SPARES_LEFS = --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(VIEWS)/$(SRAM).lef

check-spares: $(RUN_DIR)/final.done
	python3 scripts/check_spares.py --placed $(SPARES_PLACED) --final $(RUN_DIR)/final.def $(SPARES_LEFS) $(SPARES_USED)

check-spares-fails:
	@python3 scripts/check_spares.py --placed tests/cases/spares_placed.def --final tests/cases/spares_placed.def \
	  --min-groups 2 $(SPARES_LEFS) > $(RUN_DIR)/spares_good.txt
	@python3 scripts/check_spares.py --placed tests/cases/spares_placed.def --final tests/cases/spares_moved.def \
	  --min-groups 2 $(SPARES_LEFS) > $(RUN_DIR)/spares_moved.txt || true
	@if grep -q '^FAIL  spare_g00_nand2 moved' $(RUN_DIR)/spares_moved.txt; then \
	  echo "check_spares.py refused the moved spare, as it must"; \
	else echo "check_spares.py passed a moved spare"; exit 1; fi

# A spare flop whose scan input is on no tie of its group counts as a scan
# flop outside the chains.
check-floorplan-spare-fails: $(RUN_DIR)/placed.def
	@sed 's/spare_g00_tie_low/spare_g00_low/g' $(RUN_DIR)/placed.def > $(RUN_DIR)/placed_spare_untied.def
	@python3 scripts/check_floorplan.py --def $(RUN_DIR)/placed_spare_untied.def --config flow/config.mk \
	  $(FLOORPLAN_CHECK_ARGS) --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(VIEWS)/$(SRAM).lef \
	  > $(RUN_DIR)/floorplan_spare_untied.txt || true
	@if grep -q '^FAIL  scan balance: .* 1 scan flops in no chain' $(RUN_DIR)/floorplan_spare_untied.txt; then \
	  echo "check_floorplan.py counted the untied spare flop outside the chains, as it must"; \
	else echo "check_floorplan.py passed an untied spare flop"; exit 1; fi

early: $(RUN_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/placed.def --out $(CHECK_OUT)signoff_early

include tools/checks.mk
include tests/protection_space.mk
include model/model.mk
include tools/equiv.mk

# MODEL AND BENCH
test-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CHECK_OUT)signoff_bench

# Mutants run from the first landing whose bench passes, and coverage from
# RTL freeze on.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)signoff_function

# CONTINUOUS INTEGRATION
# The base and the drop run side by side, each through its checks in order,
# and each revision's function checks, about 20 minutes apiece, run beside
# its flow. The drop starts its floorplan once the base is placed, since it
# reads the base's layout.
CI_CHECKS = test-model place check-floorplan check-floorplan-fails check-mcon-fails \
  check-reset-x check-reset-x-fails check-scan check-scan-fails early route-checks \
  equiv-final check-scan-final check-base-protection-space check-base-protection-space-fails
PROT_CI_CHECKS = place check-floorplan check-floorplan-spare-fails check-reset-x check-scan early route-checks \
  equiv-final check-scan-final check-spares check-spares-fails
M1_CI_CHECKS = route-checks equiv-final check-scan-final check-spares

# The patched sources come first, once: each list below would otherwise copy
# and patch them again beside a sign-off check that reads them.
ci:
	$(MAKE) --no-print-directory prot-sources m1-sources
	$(MAKE) --no-print-directory -j5 ci-base ci-base-function ci-prot ci-prot-function ci-m1-function

ci-base-function:
	$(MAKE) --no-print-directory -j1 function

ci-base: $(RUN_DIR)/placed.def
	$(MAKE) --no-print-directory -j1 $(CI_CHECKS)

# Metal revision 1 starts once the drop's final database is written.
ci-prot: prot-sources prot-synth m1-sources $(RUN_DIR)/placed.def
	$(PROT_MAKE) $(PROT_CI_CHECKS)
	$(M1_MAKE) $(M1_CI_CHECKS)

ci-prot-function: prot-sources
	$(PROT_MAKE) function

# The layers in which metal revision 1's GDS differs from the drop's, shape
# by shape; it takes about 20 minutes and runs outside CI.
m1-layer-diff:
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(PROT_RUN_DIR)/final.gds $(M1_RUN_DIR)/final.gds | tee $(M1_RUN_DIR)/layer_diff.txt

ci-m1-function: m1-sources
	$(MAKE) --no-print-directory check-m1-tests-fail
	$(M1_MAKE) function

clean:
	rm -rf $(RUN_DIR) $(PROT_DIR) $(M1_DIR)

# SIGN-OFF
# The base, the drop and its metal revision 1 rebuilt from nothing to GDS,
# then the project's own checks and the whole sign-off run of each, one after
# the other. Every part runs even when an earlier one fails.
SIGNOFF_OUT = build/signoff
PROT_SIGNOFF_OUT = build/signoff_prot
M1_SIGNOFF_OUT = build/signoff_prot_m1
# make signoff SIGNOFF_FLAGS=--release applies the release bars, which
# compare with the recorded figures and so cannot record them.
SIGNOFF_FLAGS ?=
LAYOUT_CHECKS = check-floorplan check-scan-final check-reset-x check-reset-x-final
M1_LAYOUT_CHECKS = check-scan-final check-reset-x-rtl check-reset-x-synth check-reset-x-final check-spares

signoff:
	rm -rf $(RUN_DIR) $(PROT_DIR) $(M1_DIR) $(SIGNOFF_OUT) $(PROT_SIGNOFF_OUT) $(M1_SIGNOFF_OUT)
	$(MAKE) --no-print-directory -j2 final prot-final
	$(MAKE) --no-print-directory -j2 m1-final m1-synth
	status=0; \
	$(MAKE) --no-print-directory -k $(LAYOUT_CHECKS) check-base-protection-space || status=1; \
	$(PROT_MAKE) -k $(LAYOUT_CHECKS) check-spares || status=1; \
	$(M1_MAKE) -k $(M1_LAYOUT_CHECKS) || status=1; \
	signoff run signoff/pwb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	signoff run signoff/pwb_prot.toml $(SIGNOFF_FLAGS) --out $(PROT_SIGNOFF_OUT) || status=1; \
	signoff run signoff/pwb_prot_m1.toml $(SIGNOFF_FLAGS) --out $(M1_SIGNOFF_OUT) || status=1; \
	exit $$status

# LAYOUT SIGN-OFF CHECKS
signoff-layout: $(RUN_DIR)/final.done
	signoff run signoff/pwb.toml --only slack,electrical,clocks,routing,antenna --out build/signoff_layout

.PHONY: m1-layer-diff m1-sources m1-synth check-spares check-spares-fails check-floorplan-spare-fails ci-m1-function views synth floorplan place congestion cts groute route antenna eco fill final route-checks handoff layout-image signoff signoff-layout check-floorplan check-floorplan-fails check-mcon-fails early clean prot-rtl prot-tb prot-sources prot-synth \
  test-model bench function ci ci-base ci-base-function ci-prot ci-prot-function handoff-views
