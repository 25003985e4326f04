# BASE REVISION PROTECTION SPACE
# The protection revision's bench runs its registers test on the base RTL, which
# must read zero at every protection address. The bad case patches the base
# register file so that PROT_SERVICE reads one.
PROTECTION_SPACE_DIR = $(CHECKS_DIR)/protection_space
PROTECTION_SPACE_RUN = +test=registers +seed=2 +period_ns=9.3
PROTECTION_SPACE_BAD = tests/cases/pwb_regs_protection_nonzero.patch

# $(1) work folder, $(2) RTL folder
define protection_space_sim
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(patsubst $(RTL_DIR)/%,$(2)/%,$(RTL_FILES)) $(PROT_TB)/pwb_tb_pkg.sv $(PROT_TB)/pwb_tb.sv; do \
	  realpath $$file; done > $(1)/files.f
	$(CHECK_SIM) --top pwb_tb -I$(abspath $(PROT_TB)) -f $(1)/files.f $(PROTECTION_SPACE_RUN) > $(1)/sim.log 2>&1 || true
endef

check-base-protection-space: $(PROT_TB)/.applied $(RTL_FILES)
	$(call protection_space_sim,$(PROTECTION_SPACE_DIR)/base,$(RTL_DIR))
	@if grep -qx 'BENCH PASS' $(PROTECTION_SPACE_DIR)/base/sim.log && ! grep -q '^ERROR\|BENCH FAIL' $(PROTECTION_SPACE_DIR)/base/sim.log; then \
	  echo "every protection address reads zero in the base revision"; \
	else grep -m 5 '^ERROR' $(PROTECTION_SPACE_DIR)/base/sim.log; tail -3 $(PROTECTION_SPACE_DIR)/base/sim.log; \
	  echo "the base revision failed the protection bench's registers test"; exit 1; fi

check-base-protection-space-fails: $(PROT_TB)/.applied $(RTL_FILES) $(PROTECTION_SPACE_BAD)
	@rm -rf $(PROTECTION_SPACE_DIR)/bad_rtl && mkdir -p $(PROTECTION_SPACE_DIR)
	cp -r $(RTL_DIR) $(PROTECTION_SPACE_DIR)/bad_rtl
	patch -d $(PROTECTION_SPACE_DIR)/bad_rtl -p2 --quiet < $(PROTECTION_SPACE_BAD)
	$(call protection_space_sim,$(PROTECTION_SPACE_DIR)/bad,$(PROTECTION_SPACE_DIR)/bad_rtl)
	@if grep -qx 'BENCH PASS' $(PROTECTION_SPACE_DIR)/bad/sim.log && ! grep -q '^ERROR\|BENCH FAIL' $(PROTECTION_SPACE_DIR)/bad/sim.log; then \
	  echo "the registers test passed a base revision in which PROT_SERVICE reads one"; exit 1; \
	else grep -m 3 '^ERROR' $(PROTECTION_SPACE_DIR)/bad/sim.log; \
	  echo "the registers test refused the non-zero protection address, as it must"; fi

.PHONY: check-base-protection-space check-base-protection-space-fails
