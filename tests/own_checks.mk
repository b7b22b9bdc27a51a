# OWN CHECKS
# own-checks runs each check; test-own-checks shows each failing on a deliberate fault.

# REVISION
# REV=b0 reads both levels from B0's build folders (build/LEVEL_b0) and writes every result
# under build/own_checks_b0. Layout sessions that source a level's setup get B0's environment.
REV ?=
ifneq ($(filter-out b0,$(REV)),)
$(error REV=$(REV) is no revision; give REV=b0, or leave it unset for A0)
endif
REV_SUFFIX := $(if $(REV),_$(REV))
own_build = build/$(1)$(REV_SUFFIX)
OWN_ENV_hwc_slice := $(if $(REV),$(B0_SLICE_ENV))
OWN_ENV_hwc := $(if $(REV),$(B0_ENV))

OWN_DIR := build/own_checks$(REV_SUFFIX)
OWN_SCAN := $(OWN_DIR)/scan
OWN_PYTHON ?= python3
OWN_THREADS ?= $(or $(NUM_THREADS),4)
OWN_SEED ?= 1
OWN_MACROS := macros/fakeregfile_128x64.v macros/fakeram_256x128.v macros/fakeram_256x64.v

.PHONY: own-checks test-own-checks scan test-scan own-force
own-force:

# SCAN NETLISTS
# Each level's netlist comes from its latest stitched database and is replaced only when its
# text changes, so that an unchanged layout reuses the last build.
$(OWN_SCAN)/hwc_slice/hwc_slice.v $(OWN_SCAN)/hwc/hwc.v: $(OWN_SCAN)/%.v: own-force
	@mkdir -p $(@D)
	@level=$(notdir $*); db=$$(tests/scan/latest_stage.sh build/$${level}$(REV_SUFFIX)) && \
	  echo "scan: $$level netlist from $$db" && \
	  NETLIST_DB=$$db NETLIST_OUT=$@.new $(call pnr,tests/scan/write_netlist.tcl,$(@D)/netlist.log) > /dev/null && \
	  grep -q '^module' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Faults for test-scan, made from the slice's netlist
$(OWN_SCAN)/slice_%/hwc_slice.v: $(OWN_SCAN)/hwc_slice/hwc_slice.v tests/cases/scan/fault_netlist.py
	@mkdir -p $(@D)
	$(OWN_PYTHON) tests/cases/scan/fault_netlist.py $* $< $@

# SCAN RULES
# $(call own_trace,NAME,TOP,NETLISTS,TRACE_OPTIONS) traces the chains into NAME's chains.svh.new
own_trace = $(OWN_PYTHON) tests/scan/trace_chains.py --netlist $(firstword $(3)) --top $(2) $(4) \
  --models $(OWN_SCAN)/$(1)/cells.v $(OWN_MACROS) \
  --chains-out $(OWN_SCAN)/$(1)/chains.svh.new --instance-out $(OWN_SCAN)/$(1)/dut.svh \
  > $(OWN_SCAN)/$(1)/trace.log 2>&1
own_shift = timeout 900 $(OWN_SCAN)/$(1)/obj/scan_tb +verilator+rand+reset+2 +verilator+seed+$(OWN_SEED) \
  > $(OWN_SCAN)/$(1)/run.log 2>&1

# $(call own_scan_rules,NAME,TOP,NETLISTS,TRACE_OPTIONS)
define own_scan_rules
$(OWN_SCAN)/$(1)/cells.v: $(3) tests/scan/cell_models.py
	$(OWN_PYTHON) tests/scan/cell_models.py $$@ $(3)

$(OWN_SCAN)/$(1)/chains.svh: $(3) $(OWN_SCAN)/$(1)/cells.v tests/scan/trace_chains.py $(call own_build,hwc_slice)/reports/scan_chains.txt $(call own_build,$(2))/reports/scan_chains.txt
	$(call own_trace,$(1),$(2),$(3),$(4)) || { cat $(OWN_SCAN)/$(1)/trace.log; exit 1; }
	@mv $$@.new $$@

$(OWN_SCAN)/$(1)/obj/scan_tb: $(OWN_SCAN)/$(1)/chains.svh $(3) tests/scan/scan_tb.sv
	verilator --binary --timing -j $(OWN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -I$(OWN_SCAN)/$(1) \
	  --top-module scan_tb -Mdir $(OWN_SCAN)/$(1)/obj -o scan_tb \
	  $(OWN_SCAN)/$(1)/cells.v $(OWN_MACROS) $(3) tests/scan/scan_tb.sv \
	  > $(OWN_SCAN)/$(1)/build.log 2>&1 || { tail -30 $(OWN_SCAN)/$(1)/build.log; exit 1; }

scan-$(1): $(OWN_SCAN)/$(1)/obj/scan_tb
	$(call own_shift,$(1)); status=$$$$?; \
	  grep -E '^(chain|FAIL|SCAN)' $(OWN_SCAN)/$(1)/run.log | grep -v ' 0 wrong' | head -40; \
	  grep -q '^SCAN PASS' $(OWN_SCAN)/$(1)/run.log && test $$$$status -eq 0
.PHONY: scan-$(1)
endef

SLICE_TRACE := --report $(call own_build,hwc_slice)/reports/scan_chains.txt
TOP_TRACE := --report $(call own_build,hwc)/reports/scan_chains.txt --inner-netlist $(OWN_SCAN)/hwc_slice/hwc_slice.v \
  --inner-top hwc_slice --inner-report $(call own_build,hwc_slice)/reports/scan_chains.txt --chains-per-inner 6

$(eval $(call own_scan_rules,hwc_slice,hwc_slice,$(OWN_SCAN)/hwc_slice/hwc_slice.v,$(SLICE_TRACE)))
$(eval $(call own_scan_rules,hwc,hwc,$(OWN_SCAN)/hwc/hwc.v $(OWN_SCAN)/hwc_slice/hwc_slice.v,$(TOP_TRACE)))
$(eval $(call own_scan_rules,slice_enable,hwc_slice,$(OWN_SCAN)/slice_enable/hwc_slice.v,$(SLICE_TRACE)))

scan: scan-hwc_slice scan-hwc

# A flop whose scan enable is tied low must fail the shift, and a cut chain the trace.
test-scan: $(OWN_SCAN)/slice_enable/obj/scan_tb $(OWN_SCAN)/slice_input/hwc_slice.v $(OWN_SCAN)/hwc_slice/cells.v
	! $(call own_shift,slice_enable)
	grep -E '^(FAIL|SCAN)' $(OWN_SCAN)/slice_enable/run.log | head -8
	grep -q '^SCAN FAIL' $(OWN_SCAN)/slice_enable/run.log
	@mkdir -p $(OWN_SCAN)/slice_input
	cp $(OWN_SCAN)/hwc_slice/cells.v $(OWN_SCAN)/slice_input/cells.v
	! $(call own_trace,slice_input,hwc_slice,$(OWN_SCAN)/slice_input/hwc_slice.v,$(SLICE_TRACE))
	cat $(OWN_SCAN)/slice_input/trace.log
	grep -q '^trace: chain' $(OWN_SCAN)/slice_input/trace.log

# LAYOUT CHECK
# SLVT share, utilization and slice channels of each level's latest database; the slice first,
# since the top's whole-block share takes its counts.
OWN_LAYOUT := $(OWN_DIR)/layout
# $(call own_layout,LEVEL,NAME,SLICE_NAME,CASE)
own_layout = rm -f $(OWN_LAYOUT)/$(2).txt $(OWN_LAYOUT)/$(2).log; db=$$(tests/scan/latest_stage.sh $(call own_build,$(1))) && \
  LAYOUT_LEVEL=$(1) LAYOUT_DB=$$db LAYOUT_OUT=$(OWN_LAYOUT)/$(2).txt \
  LAYOUT_SLICE_RESULT=$(OWN_LAYOUT)/$(3).txt LAYOUT_CASE=$(4) \
  $(call pnr,tests/layout/check_layout.tcl,$(OWN_LAYOUT)/$(2).log) > /dev/null; \
  grep -E '^(database|pass|WARN|FAIL)' $(OWN_LAYOUT)/$(2).txt || tail -5 $(OWN_LAYOUT)/$(2).log; \
  grep -q '^failures 0$$' $(OWN_LAYOUT)/$(2).txt

.PHONY: layout test-layout
layout: own-force
	@mkdir -p $(OWN_LAYOUT)
	$(call own_layout,hwc_slice,hwc_slice,hwc_slice,)
	$(call own_layout,hwc,hwc,hwc_slice,)

# Half the cells SLVT, a core filled past the limit and a wide channel must each fail.
test-layout: own-force
	@mkdir -p $(OWN_LAYOUT)
	! { $(call own_layout,hwc_slice,bad_hwc_slice,bad_hwc_slice,tests/cases/layout/bad_layout.tcl); }
	! { $(call own_layout,hwc,bad_hwc,bad_hwc_slice,tests/cases/layout/bad_layout.tcl); }
	grep -q '^FAIL  hwc_slice level slvt' $(OWN_LAYOUT)/bad_hwc_slice.txt
	grep -q '^FAIL  hwc_slice utilization' $(OWN_LAYOUT)/bad_hwc_slice.txt
	grep -q '^FAIL  hwc channels' $(OWN_LAYOUT)/bad_hwc.txt
	grep -q '^FAIL  hwc block slvt' $(OWN_LAYOUT)/bad_hwc.txt

own-checks: scan layout
test-own-checks: test-scan test-layout

include tools/own_checks.mk
-include tests/flat/flat.mk
-include tests/power/power.mk

# CLOCK TREE REPORT
# Insertion, spread, depth and slew of the core clock at each level's routed database, one
# corner a session. A report, not a check: the figures go to the specification's clock targets.
# The slew count is against 60 ps, the limit that sign-off's clock check sets at TT.
# A0 writes into each level's reports. B0's databases are read as they stand, never rebuilt here,
# and its reports go under $(OWN_DIR)/clock.
CLOCK_LEVELS := hwc_slice hwc
ifeq ($(REV),)
CLOCK_INPUTS := $(foreach level,$(CLOCK_LEVELS),build/$(level)/8_eco.odb)
clock_reports = build/$(1)/reports
clock_logs = build/$(1)/logs
else
CLOCK_INPUTS :=
clock_reports = $(OWN_DIR)/clock/$(1)
clock_logs = $(OWN_DIR)/clock/$(1)
endif

clock-report: $(CLOCK_INPUTS)
	@$(foreach level,$(CLOCK_LEVELS),mkdir -p $(sort $(call clock_reports,$(level)) $(call clock_logs,$(level))) && \
	for corner in SS TT FF; do \
	  $(OWN_ENV_$(level)) CLOCK_LEVEL=$(level) CLOCK_CORNER=$$corner CLOCK_OUT=$(call clock_reports,$(level))/clock_tree_$$corner.txt \
	    $(call pnr,tests/clock/clock_tree.tcl,$(call clock_logs,$(level))/clock_tree_$$corner.log) > /dev/null || exit 1; \
	  cat $(call clock_reports,$(level))/clock_tree_$$corner.txt; \
	done;)
.PHONY: clock-report

# B0
# Each check and each fault case with REV=b0, such as scan-b0 or test-layout-b0. own-checks-b0
# runs every check in turn, goes on past a failure and fails at the end.
OWN_B0_CHECKS := scan layout flat-timing idle-power clock-report
OWN_B0_TESTS := test-scan test-layout test-flat-timing test-idle-power

$(addsuffix -b0,$(OWN_B0_CHECKS) $(OWN_B0_TESTS)):
	$(MAKE) --no-print-directory REV=b0 $(patsubst %-b0,%,$@)

own-checks-b0 test-own-checks-b0:
	@failed=0; \
	for check in $(if $(filter test-%,$@),$(OWN_B0_TESTS),$(OWN_B0_CHECKS)); do \
	  $(MAKE) --no-print-directory REV=b0 $$check || { failed=1; echo "B0 $$check: FAILED"; }; \
	done; \
	test $$failed -eq 0
.PHONY: own-checks-b0 test-own-checks-b0 $(addsuffix -b0,$(OWN_B0_CHECKS) $(OWN_B0_TESTS))
