# FOUR-STATE RESET CHECK
XCHECK_DIR := $(OWN_DIR)/xcheck
XCHECK_RTL := $(RTL_TOP) $(OWN_MACROS) tests/unit/cells.sv
# $(call XCHECK_POPPY,DIR,OPTIONS)
XCHECK_POPPY = timeout 900 poppy sim -f $(1)/files.f $(2) --timescale 1ns/1ps --top xcheck_tb --seed $(OWN_SEED) \
  --threads $(OWN_THREADS) > $(1)/run.log 2>&1

.PHONY: xcheck xcheck-rtl xcheck-netlist test-xcheck

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)/rtl
	@printf '%s\n' $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/rtl/files.f
	$(call XCHECK_POPPY,$(XCHECK_DIR)/rtl); status=$$?; \
	  grep -E '^(FAIL|XCHECK|checked|directory)' $(XCHECK_DIR)/rtl/run.log | head -30; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl/run.log && test $$status -eq 0

# The top's netlist holds the slice as a black box, so the slice's netlist goes beside it; cell
# models come from the kit's Liberty. The netlists are read as they stand: this target never
# starts synthesis.
XCHECK_NETLISTS := build/hwc/synth/hwc.v build/hwc_slice/synth/hwc_slice.v
xcheck-netlist: tests/xcheck/xcheck_tb.sv tests/scan/cell_models.py
	@mkdir -p $(XCHECK_DIR)/netlist
	@for netlist in $(XCHECK_NETLISTS); do test -s $$netlist || { echo "xcheck: no $$netlist" >&2; exit 1; }; done
	$(OWN_PYTHON) tests/scan/cell_models.py $(XCHECK_DIR)/netlist/cells.v $(XCHECK_NETLISTS)
	@printf '%s\n' $(XCHECK_DIR)/netlist/cells.v $(OWN_MACROS) $(XCHECK_NETLISTS) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_DIR)/netlist/files.f
	$(call XCHECK_POPPY,$(XCHECK_DIR)/netlist,-nospecify); status=$$?; \
	  grep -E '^(FAIL|XCHECK|checked|directory)' $(XCHECK_DIR)/netlist/run.log | head -30; \
	  grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist/run.log && test $$status -eq 0

# The stream output's valid loses its reset in a scratch copy of the RTL, which must fail.
XCHECK_FAULT_FILE := rtl/top/delivery/hwc_stream_output.sv
test-xcheck: $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv tests/cases/xcheck/no_tvalid_reset.sed
	@mkdir -p $(XCHECK_DIR)/no_reset
	sed -f tests/cases/xcheck/no_tvalid_reset.sed $(XCHECK_FAULT_FILE) > $(XCHECK_DIR)/no_reset/$(notdir $(XCHECK_FAULT_FILE))
	! cmp -s $(XCHECK_FAULT_FILE) $(XCHECK_DIR)/no_reset/$(notdir $(XCHECK_FAULT_FILE))
	@printf '%s\n' $(subst $(XCHECK_FAULT_FILE),$(XCHECK_DIR)/no_reset/$(notdir $(XCHECK_FAULT_FILE)),$(XCHECK_RTL)) \
	  tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/no_reset/files.f
	! $(call XCHECK_POPPY,$(XCHECK_DIR)/no_reset)
	grep -E '^(FAIL|XCHECK)' $(XCHECK_DIR)/no_reset/run.log | head -8
	grep -q '^XCHECK FAIL' $(XCHECK_DIR)/no_reset/run.log

own-checks: xcheck
test-own-checks: test-xcheck
