# FLOW SETTINGS
RUN_DIR ?= build/pwb
# MEMBERS is the RTL's own unless given, as in make place MEMBERS=17.
MEMBERS ?=
THREADS ?= 8

include tools/tools.mk

PROJECT_DIR := $(CURDIR)
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

RTL_PACKAGE = rtl/pwb_pkg.sv
RTL_TOP = rtl/pwb.sv
RTL_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE) $(RTL_TOP),$(sort $(wildcard rtl/*.sv))) $(RTL_TOP)

VIEWS = $(RUN_DIR)/views
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
STAMPS = $(RUN_DIR)/stamps
ORFS_RESULTS = $(RUN_DIR)/orfs/results/sky130hd/pwb/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(abspath $(RUN_DIR))/orfs \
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

# FLOORPLAN
FLOORPLAN_INPUTS = $(RUN_DIR)/synth.v $(SDC_FILES) flow/config.mk flow/floorplan.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl tools/tools.mk

$(STAMPS)/floorplan.sha: FORCE | $(RUN_DIR)/synth.v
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
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/pins.tcl flow/scan_stitch.tcl flow/channel_release.tcl flow/padding.tcl flow/place_repair.tcl flow/write_def.tcl

$(STAMPS)/place.sha: FORCE | $(RUN_DIR)/floorplan.done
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

# CHECKS
check-floorplan: $(RUN_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(RUN_DIR)/placed.def --config flow/config.mk --pending signoff/pending \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(VIEWS)/$(SRAM).lef

check-floorplan-fails:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef; then \
	  echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else echo "check_floorplan.py refused the bad floorplan, as it must"; fi

early: $(RUN_DIR)/placed.def
	signoff run signoff/pwb.toml --early $(RUN_DIR)/placed.def --out build/signoff_early

include tools/checks.mk
include model/model.mk

# MODEL AND BENCH
test-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

bench:
	signoff run signoff/pwb.toml --only lock,design,bench --out build/signoff_bench

# Mutants run from the first landing whose bench passes.
function:
	signoff run signoff/pwb.toml --only lock,design,bench,mutants --out build/signoff_function

# CONTINUOUS INTEGRATION
ci: test-model function place check-floorplan check-floorplan-fails \
  check-reset-x check-reset-x-fails check-scan check-scan-fails early

clean:
	rm -rf $(RUN_DIR)

.PHONY: views synth floorplan place congestion check-floorplan check-floorplan-fails early clean \
  test-model bench function ci
