# CHECK SIMULATIONS
# The kit's cell models run without delays or timing checks. The RTL needs
# them too, for its clock gate and clock mux cells.
# Beside the run folder: build/checks for the base revision.
CHECKS_DIR = $(dir $(RUN_DIR))checks
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
CHECK_SIM = $(SIM_EXE) sim --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  --threads 4 --seed 1 -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL)
RESET_X_SIM = $(CHECK_SIM) --top pwb_reset_x_tb -f
SCAN_SIM = $(CHECK_SIM) --top pwb_scan_shift_tb -f

RESET_X_BENCH = tests/four_state/pwb_reset_x_tb.sv
SCAN_BENCH = tests/scan/pwb_scan_shift_tb.sv
# Chain lengths as the stitch reported them
SCAN_REPORT = $(ORFS_LOGS)/3_1_place_gp_skip_io.log

# PLACED NETLIST
PLACED_NETLIST = $(CHECKS_DIR)/placed.v

$(PLACED_NETLIST): $(RUN_DIR)/placed.def scripts/def_to_verilog.tcl
	@mkdir -p $(@D)
	NETLIST_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_DIR)/lef/$(SRAM).lef" \
	  NETLIST_DEF=$(RUN_DIR)/placed.def NETLIST_OUT=$@ \
	  openroad -exit -no_init -threads 4 scripts/def_to_verilog.tcl > $(CHECKS_DIR)/placed_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/placed_netlist.log; exit 1; }

# FINAL NETLIST
FINAL_NETLIST = $(CHECKS_DIR)/final.v

$(FINAL_NETLIST): $(RUN_DIR)/final.def scripts/def_to_verilog.tcl
	@mkdir -p $(@D)
	NETLIST_LEFS="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_DIR)/lef/$(SRAM).lef" \
	  NETLIST_DEF=$(RUN_DIR)/final.def NETLIST_OUT=$@ \
	  openroad -exit -no_init -threads 4 scripts/def_to_verilog.tcl > $(CHECKS_DIR)/final_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/final_netlist.log; exit 1; }

# RESET CHECK
check-reset-x-rtl:
	python3 scripts/check_reset_x.py --design $(DESIGN_JSON) --bench $(RESET_X_BENCH) \
	  --sim "$(RESET_X_SIM)" --work $(CHECKS_DIR)/reset_x_rtl --label rtl

check-reset-x-synth: $(RUN_DIR)/synth.v
	python3 scripts/check_reset_x.py --netlist $< --bench $(RESET_X_BENCH) \
	  --sim "$(RESET_X_SIM)" --work $(CHECKS_DIR)/reset_x_synth --label synth

check-reset-x-placed: $(PLACED_NETLIST)
	python3 scripts/check_reset_x.py --netlist $< --bench $(RESET_X_BENCH) \
	  --sim "$(RESET_X_SIM)" --work $(CHECKS_DIR)/reset_x_placed --label placed

check-reset-x-final: $(FINAL_NETLIST)
	python3 scripts/check_reset_x.py --netlist $< --bench $(RESET_X_BENCH) \
	  --sim "$(RESET_X_SIM)" --work $(CHECKS_DIR)/reset_x_final --label final

check-reset-x: check-reset-x-rtl check-reset-x-synth check-reset-x-placed

check-reset-x-fails:
	python3 scripts/check_reset_x.py --design design.json --bench $(RESET_X_BENCH) \
	  --replace rtl/pwb_tx_fifo.sv=tests/cases/pwb_tx_fifo_bad_reset.sv --expect-unknown ptx_valid \
	  --sim "$(RESET_X_SIM)" --work $(CHECKS_DIR)/reset_x_bad --label bad_tx_fifo

# SCAN SHIFT
check-scan: $(PLACED_NETLIST)
	python3 scripts/check_scan.py --netlist $< --bench $(SCAN_BENCH) --report $(SCAN_REPORT) \
	  --sim "$(SCAN_SIM)" --work $(CHECKS_DIR)/scan --label placed

check-scan-final: $(FINAL_NETLIST)
	python3 scripts/check_scan.py --netlist $< --bench $(SCAN_BENCH) --report $(SCAN_REPORT) \
	  --sim "$(SCAN_SIM)" --work $(CHECKS_DIR)/scan_final --label final

check-scan-fails: $(PLACED_NETLIST)
	python3 scripts/check_scan.py --netlist $< --bench $(SCAN_BENCH) --report $(SCAN_REPORT) \
	  --sim "$(SCAN_SIM)" --work $(CHECKS_DIR)/scan_cut --label cut --cut-one

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-synth check-reset-x-placed check-reset-x-final \
  check-reset-x-fails check-scan check-scan-final check-scan-fails

# METAL REVISION 1 RUNS ON METAL REVISION 0
# Revision 1's directed runs for its stall rule must fail on revision 0's RTL, each at its
# check of that rule. M1_TESTS_RTL=build/prot_m1/rtl runs them where they pass, so that
# this check is seen to fail.
M1_TESTS = wake_rx_active wake_member_move wake_last_member wake_protected
M1_TESTS_RTL ?= $(PROT_RTL)
M1_TESTS_DIR = $(M1_DIR)/checks/m1_tests_fail

check-m1-tests-fail: $(PROT_RTL)/.applied $(M1_RTL)/.applied $(M1_TB)/.applied
	@rm -rf $(M1_TESTS_DIR) && mkdir -p $(M1_TESTS_DIR)
	@{ realpath $(M1_TESTS_RTL)/pwb_pkg.sv; \
	  ls $(M1_TESTS_RTL)/*.sv | grep -v -e '/pwb_pkg\.sv$$' -e '/pwb\.sv$$' | xargs realpath; \
	  realpath $(M1_TESTS_RTL)/pwb.sv $(M1_TB)/pwb_tb_pkg.sv $(M1_TB)/pwb_directed_tb.sv; } > $(M1_TESTS_DIR)/files.f
	@status=0; \
	for test in $(M1_TESTS); do \
	  log=$(M1_TESTS_DIR)/$$test.log; \
	  $(CHECK_SIM) --top pwb_directed_tb -f $(M1_TESTS_DIR)/files.f +test=$$test +period_ns=9.3 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log; then \
	    echo "$$test passed on $(M1_TESTS_RTL)"; status=1; \
	  elif grep -q '^ERROR.*(Metal revisions)$$' $$log; then \
	    echo "$$test failed on $(M1_TESTS_RTL) at: $$(grep -m 1 '^ERROR.*(Metal revisions)$$' $$log)"; \
	  else \
	    echo "$$test failed on $(M1_TESTS_RTL), but not at its check of the stall rule:"; grep -m 3 '^ERROR' $$log; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "every metal revision 1 run fails on $(M1_TESTS_RTL)"; \
	else echo "a metal revision 1 run did not fail on $(M1_TESTS_RTL) at its check"; exit 1; fi

.PHONY: check-m1-tests-fail
