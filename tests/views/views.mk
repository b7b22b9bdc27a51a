# MODEL PORTS
# Each revision's timing model of the top against its routed layout on the listed port paths,
# one session a side and corner. The layout databases and views are read as they stand and are
# never rebuilt here, so no rule depends on them. The script fails on a missing or stale file.
# PORTS_DRIVERS=1 keeps the constraints' driving cells on both sides, a run for the tolerance's
# derivation, with its own folder.
PORTS_DRIVERS ?= 0
PORTS_DIR := build/views_check$(if $(filter 1,$(PORTS_DRIVERS)),/driven)
PORTS_CORNERS ?= SS TT FF
PORTS_PYTHON ?= python3
ports_build_hwc := build/hwc
ports_build_hwc_b0 := build/hwc_b0
ports_slice_hwc := build/hwc_slice/views
ports_slice_hwc_b0 := build/hwc_slice_b0/views

.PHONY: model-ports model-ports-hwc model-ports-hwc_b0 test-model-ports

# $(call ports_layout,REVISION,CORNER,OUT,LIST) times the layout side into OUT/layout_CORNER.txt;
# LIST, a file of ports, stands in for the script's own list where given.
ports_layout = mkdir -p $(3); rm -f $(3)/layout_$(2).txt; \
  FLOW_BUILD=$(ports_build_$(1)) SLICE_VIEWS=$(ports_slice_$(1)) PORTS_SIDE=layout PORTS_CORNER=$(2) \
  PORTS_REVISION=$(1) PORTS_BUILD=$(ports_build_$(1)) PORTS_OUT=$(3)/layout_$(2).txt PORTS_LIST=$(4) PORTS_DRIVERS=$(PORTS_DRIVERS) \
  $(call pnr,tests/views/model_ports.tcl,$(3)/layout_$(2).log) > /dev/null

# $(call ports_model,REVISION,CORNER,OUT,LAYOUT,MODEL) times the model side against the layout
# figures in LAYOUT and writes the comparison to OUT/model_CORNER.txt; MODEL stands in for the
# revision's own model where given.
ports_model = mkdir -p $(3); rm -f $(3)/model_$(2).txt; \
  PORTS_SIDE=model PORTS_CORNER=$(2) PORTS_REVISION=$(1) PORTS_BUILD=$(ports_build_$(1)) \
  PORTS_OUT=$(3)/model_$(2).txt PORTS_LAYOUT=$(4) PORTS_MODEL=$(5) PORTS_DRIVERS=$(PORTS_DRIVERS) \
  $(call pnr,tests/views/model_ports.tcl,$(3)/model_$(2).log) > /dev/null

# Every corner runs, and the target fails at the end if any of them failed.
define ports_revision
model-ports-$(1):
	@failed=0; \
	for corner in $(PORTS_CORNERS); do \
	  $(call ports_layout,$(1),$$$$corner,$(PORTS_DIR)/$(1),) || failed=1; \
	  grep '^FAIL' $(PORTS_DIR)/$(1)/layout_$$$$corner.txt 2>/dev/null; \
	  $(call ports_model,$(1),$$$$corner,$(PORTS_DIR)/$(1),$(PORTS_DIR)/$(1)/layout_$$$$corner.txt,) || failed=1; \
	  grep -E '^(FAIL|PASS)' $(PORTS_DIR)/$(1)/model_$$$$corner.txt 2>/dev/null \
	    || { echo "FAIL model-ports $(1) $$$$corner, no result ($(PORTS_DIR)/$(1)/model_$$$$corner.log)"; failed=1; }; \
	done; \
	test $$$$failed -eq 0
endef
$(eval $(call ports_revision,hwc))
$(eval $(call ports_revision,hwc_b0))

model-ports: model-ports-hwc model-ports-hwc_b0

# TEST
# A0's slow model with seq_tready's setup moved by 50 ps, and with reg_rdata[5]'s arcs dropped,
# must each fail on that port, and a port missing from the layout must fail there.
PORTS_CASES := $(PORTS_DIR)/cases
test-model-ports: tests/cases/views/alter_model.py tests/cases/views/missing_port.txt
	@mkdir -p $(PORTS_CASES)
	$(call ports_layout,hwc,SS,$(PORTS_CASES),)
	$(PORTS_PYTHON) tests/cases/views/alter_model.py $(ports_build_hwc)/views/hwc_slow.lib \
	  $(PORTS_CASES)/shift.lib shift seq_tready setup_rising 50
	! { $(call ports_model,hwc,SS,$(PORTS_CASES)/shift,$(PORTS_CASES)/layout_SS.txt,$(PORTS_CASES)/shift.lib); }
	grep -E '^FAIL' $(PORTS_CASES)/shift/model_SS.txt
	grep -q '^FAIL  hwc SS setup east seq_tready layout ' $(PORTS_CASES)/shift/model_SS.txt
	grep -q '^FAIL model-ports hwc SS, 1 failures' $(PORTS_CASES)/shift/model_SS.txt
	$(PORTS_PYTHON) tests/cases/views/alter_model.py $(ports_build_hwc)/views/hwc_slow.lib \
	  $(PORTS_CASES)/drop.lib drop 'reg_rdata[5]'
	! { $(call ports_model,hwc,SS,$(PORTS_CASES)/drop,$(PORTS_CASES)/layout_SS.txt,$(PORTS_CASES)/drop.lib); }
	grep -E '^FAIL' $(PORTS_CASES)/drop/model_SS.txt
	grep -q '^FAIL  hwc SS late reg_rdata\[5\] no clk_reg path to read' $(PORTS_CASES)/drop/model_SS.txt
	grep -q '^FAIL  hwc SS early reg_rdata\[5\] no clk_reg path to read' $(PORTS_CASES)/drop/model_SS.txt
	! { $(call ports_layout,hwc,SS,$(PORTS_CASES)/missing,tests/cases/views/missing_port.txt); }
	cat $(PORTS_CASES)/missing/layout_SS.txt
	grep -q '^FAIL  hwc SS port axi_rdata\[256\] is missing' $(PORTS_CASES)/missing/layout_SS.txt
