# IDLE POWER
# Standard-cell power of the whole block at idle against full load, from gate-level activity on
# the final netlists and parasitics.
POWER_SOURCE := build
POWER_DIR := $(OWN_DIR)/power
POWER_INPUTS := $(POWER_DIR)/inputs
POWER_RESULT := $(POWER_DIR)/idle_power.txt
POWER_OUT ?= $(POWER_RESULT)
POWER_LEVELS := hwc_slice hwc
POWER_NETLISTS := $(foreach level,$(POWER_LEVELS),$(POWER_INPUTS)/$(level).v)
POWER_BENCH_DIR := tb
POWER_BENCH := $(addprefix $(POWER_BENCH_DIR)/,hwc_ref_pkg.sv hwc_tb.sv hwc_tests.svh)
POWER_THREADS := 4
POWER_JOBS := 2
POWER_JOB_THREADS := 2
POWER_LIMIT_PCT := 15
POWER_MAX_UNANNOTATED_PCT := 1
POWER_SIM_TOP := $(POWER_INPUTS)/hwc_netlist.v $(POWER_INPUTS)/hwc_wrapper.v
POWER_SCOPE := TOP/hwc_tb/dut/u_netlist

# Power-on states of the simulation; every seed must pass on its own. The faults use the first.
POWER_SEEDS := 1 2 3 4
POWER_FAULT_SEED := $(firstword $(POWER_SEEDS))
POWER_FAULT_RUNS := $(POWER_DIR)/block/seed$(POWER_FAULT_SEED)

# Full load is the sign-off's power window (signoff/hwc.toml, [power]).
POWER_RUN_idle := --plusargs "+test=idle +period_ns=0.833" --from-figure idle_start_ns --to-figure idle_end_ns
POWER_RUN_workload := --plusargs "+test=workload +period_ns=0.833" \
  --from-figure stream_window_start_ns --to-figure stream_window_end_ns
POWER_RUN_zero := --plusargs "+test=idle +period_ns=0.833" --from-figure idle_end_ns --to-figure idle_end_ns

.PHONY: idle-power test-idle-power
.SECONDARY: $(foreach seed,$(POWER_SEEDS),$(foreach run,idle workload,$(POWER_DIR)/block/seed$(seed)/$(run)/activity.txt \
  $(POWER_DIR)/block/seed$(seed)/$(run)/power.txt $(POWER_DIR)/clocks_running/seed$(seed)/$(run)/power.txt))

# $(call power_fail,RESULT,MESSAGE)
power_fail = { echo "FAIL  $(2)" >> $(1); exit 1; }

# INPUTS
# The layouts are copied as one pair per level, so that a level rebuilt during the run cannot mix
# a new database with old parasitics. A pair whose parasitics are older than its database is a
# level still being written.
$(POWER_INPUTS)/snapshot.txt: own-force
	@mkdir -p $(@D)
	@rm -f $@.new
	@for level in $(POWER_LEVELS); do \
	  odb=$(POWER_SOURCE)/$${level}$(REV_SUFFIX)/8_eco.odb; spef=$(POWER_SOURCE)/$${level}$(REV_SUFFIX)/8_eco.spef; \
	  for file in $$odb $$spef; do \
	    test -s $$file || $(call power_fail,$(POWER_OUT),missing $$file); \
	  done; \
	  test ! $$spef -ot $$odb || $(call power_fail,$(POWER_OUT),$$spef is older than $$odb); \
	  cmp -s $$odb $(@D)/$$level.odb || cp $$odb $(@D)/$$level.odb; \
	  cmp -s $$spef $(@D)/$$level.spef || cp $$spef $(@D)/$$level.spef; \
	  echo "source $$level $$odb $$(date -u -r $$odb +%Y-%m-%dT%H:%M:%SZ) $$spef $$(date -u -r $$spef +%Y-%m-%dT%H:%M:%SZ)" >> $@.new; \
	done
	@mv $@.new $@

# A netlist is replaced only when its text changes, so that an unchanged layout reuses the last
# Verilator build.
$(POWER_NETLISTS): $(POWER_INPUTS)/%.v: $(POWER_INPUTS)/snapshot.txt tests/power/netlist.tcl
	@NETLIST_DB=$(POWER_INPUTS)/$*.odb NETLIST_OUT=$@.new \
	  $(call pnr,tests/power/netlist.tcl,$(POWER_INPUTS)/$*.netlist.log) > /dev/null && grep -q '^module' $@.new || \
	  $(call power_fail,$(POWER_OUT),no netlist from $(POWER_INPUTS)/$*.odb ($(POWER_INPUTS)/$*.netlist.log))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_SIM_TOP) &: $(POWER_INPUTS)/hwc.v tests/power/sim_top.py design.json
	$(OWN_PYTHON) tests/power/sim_top.py hwc $< $(addsuffix .new,$(POWER_SIM_TOP)) --design design.json || \
	  $(call power_fail,$(POWER_OUT),no wrapper for the simulated top)
	@for file in $(POWER_SIM_TOP); do \
	  if cmp -s $$file.new $$file; then rm $$file.new; else mv $$file.new $$file; fi; \
	done

# SIMULATION
$(POWER_DIR)/block/cells.v: $(POWER_NETLISTS) tests/scan/cell_models.py
	@mkdir -p $(@D)
	$(OWN_PYTHON) tests/scan/cell_models.py $@ $(POWER_NETLISTS) || $(call power_fail,$(POWER_OUT),no cell models)

$(POWER_DIR)/block/trace.vlt: $(POWER_DIR)/block/cells.v $(POWER_NETLISTS) $(POWER_SIM_TOP) $(OWN_MACROS) $(POWER_BENCH) tests/power/trace_ports.py
	$(OWN_PYTHON) tests/power/trace_ports.py $@.new --block hwc_netlist outputs:$< $(addprefix outputs:,$(OWN_MACROS)) \
	  instances:$(POWER_INPUTS)/hwc_slice.v $(addprefix outputs:,$(firstword $(POWER_SIM_TOP))) \
	  $(addprefix instances:,$(lastword $(POWER_SIM_TOP))) $(addprefix none:,$(POWER_BENCH)) || \
	  $(call power_fail,$(POWER_OUT),no trace settings)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The bench's own main is replaced by one that records the window's activity. The compile is
# left to make: Verilator's own --build verilates the block twice at once when run in
# parallel, into one folder.
$(POWER_DIR)/block/obj/bench: $(POWER_DIR)/block/trace.vlt $(POWER_NETLISTS) $(POWER_SIM_TOP) $(OWN_MACROS) $(POWER_BENCH) tests/power/bench_main.cpp
	rm -rf $(@D)
	{ verilator --cc --exe --hierarchical --timing --trace-saif --trace-underscore \
	    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --timescale 1ns/1ps \
	    --output-split 20000 --output-split-cfuncs 1000 --prefix Vbench --top-module hwc_tb -I$(POWER_BENCH_DIR) \
	    -Mdir $(@D) -o bench $< $(POWER_DIR)/block/cells.v $(OWN_MACROS) $(POWER_INPUTS)/hwc_slice.v $(POWER_SIM_TOP) \
	    $(filter %.sv,$(POWER_BENCH)) tests/power/bench_main.cpp && \
	  $(MAKE) -C $(@D) -f Vbench_hier.mk hier_build -j $(POWER_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1; } \
	  > $(POWER_DIR)/block/build.log 2>&1 || \
	  { tail -20 $(POWER_DIR)/block/build.log; $(call power_fail,$(POWER_OUT),the Verilator build failed); }

# The stem is SEED/RUN.
$(POWER_DIR)/block/seed%/activity.txt: $(POWER_DIR)/block/obj/bench tests/power/activity.py
	$(OWN_PYTHON) tests/power/activity.py --bench $< $(POWER_RUN_$(notdir $*)) --seed $(patsubst %/,%,$(dir $*)) \
	  --out $(@D) || $(call power_fail,$(POWER_OUT),no $(notdir $*) activity from seed $(patsubst %/,%,$(dir $*)) (logs in $(@D)))

# POWER
# $(call power_rules,NAME,CASE) reads the block's activity into NAME's reports, CASE where given
# editing the activities first, and NAME's result from both runs of each seed. A seed's ratio.txt
# is kept whether it passes or not, and idle_power.txt only when it passes.
define power_rules
$(POWER_DIR)/$(1)/seed%/power.txt: $(POWER_DIR)/block/seed%/activity.txt $(POWER_INPUTS)/snapshot.txt $(POWER_NETLISTS) tests/power/power.tcl $(2)
	@mkdir -p $$(@D)
	$(if $(2),cp $$< $$(@D)/activity.txt)
	POWER_INPUTS=$(POWER_INPUTS) POWER_ACTIVITY=$(POWER_DIR)/block/seed$$*/window.saif POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_CASE=$(2) POWER_REPORT=$$@ $$(call pnr,tests/power/power.tcl,$$(@D)/power.log) > /dev/null || \
	  $$(call power_fail,$$(POWER_OUT),no $$(notdir $$*) power for $(1) from seed $$(patsubst %/,%,$$(dir $$*)) ($$(@D)/power.log))

$(POWER_DIR)/$(1)/seed%/idle_power.txt: $(POWER_DIR)/$(1)/seed%/idle/power.txt $(POWER_DIR)/$(1)/seed%/workload/power.txt tests/power/idle_power.py
	$(OWN_PYTHON) tests/power/idle_power.py --idle $(POWER_DIR)/$(1)/seed$$*/idle --workload $(POWER_DIR)/$(1)/seed$$*/workload \
	  --inputs $(POWER_INPUTS) --limit-pct $(POWER_LIMIT_PCT) --max-unannotated-pct $(POWER_MAX_UNANNOTATED_PCT) \
	  --out $$(@D)/ratio.txt
	@cp $$(@D)/ratio.txt $$@
endef

$(eval $(call power_rules,block,))
$(eval $(call power_rules,clocks_running,tests/cases/power/clocks_running.tcl))

# $(call power_check,NAME,RESULT) runs NAME's check from every seed into RESULT and judges each
# seed. Make keeps going past a failed seed, so that the others are still measured. A step that
# fails leaves a FAIL line of its own, or the judge adds one.
power_seed_results = $(foreach seed,$(POWER_SEEDS),$(POWER_DIR)/$(1)/seed$(seed)/idle_power.txt)
power_check = rm -f $(2) $(call power_seed_results,$(1)) $(patsubst %/idle_power.txt,%/ratio.txt,$(call power_seed_results,$(1))); \
  mkdir -p $(POWER_DIR); \
  $(MAKE) --no-print-directory -k -j $(POWER_JOBS) NUM_THREADS=$(POWER_JOB_THREADS) POWER_OUT=$(2) $(call power_seed_results,$(1)); \
  $(OWN_PYTHON) tests/power/seeds.py --limit-pct $(POWER_LIMIT_PCT) --out $(2) --make-status $$? --logs $(POWER_DIR) \
    $(foreach seed,$(POWER_SEEDS),$(seed):$(POWER_DIR)/$(1)/seed$(seed)) > /dev/null; \
  status=$$?; cat $(2); exit $$status

idle-power:
	@$(call power_check,block,$(POWER_RESULT))

# Every clock taken as running at its full rate must fail the ratio from each seed, and one seed
# over the limit must fail the check although the others pass. A level with no database, a window
# that ends where it starts and an empty activity file must each fail too.
POWER_FAULTS := $(POWER_DIR)/faults
POWER_OTHER_SEEDS := $(filter-out $(POWER_FAULT_SEED),$(POWER_SEEDS))
test-idle-power:
	! ( $(call power_check,clocks_running,$(POWER_DIR)/clocks_running.txt) )
	test $$(grep -c '^FAIL  idle power is .* (seed [0-9]*)$$' $(POWER_DIR)/clocks_running.txt) -eq $(words $(POWER_SEEDS))
	rm -rf $(POWER_FAULTS) $(POWER_FAULT_RUNS)/zero $(POWER_FAULT_RUNS)/empty
	mkdir -p $(POWER_FAULTS)/none
	$(MAKE) --no-print-directory -j $(POWER_JOBS) NUM_THREADS=$(POWER_JOB_THREADS) POWER_OUT=$(POWER_FAULTS)/block.txt \
	  $(call power_seed_results,block)
	! $(OWN_PYTHON) tests/power/seeds.py --limit-pct $(POWER_LIMIT_PCT) --out $(POWER_FAULTS)/one_seed.txt \
	  $(POWER_FAULT_SEED):$(POWER_DIR)/clocks_running/seed$(POWER_FAULT_SEED) \
	  $(foreach seed,$(POWER_OTHER_SEEDS),$(seed):$(POWER_DIR)/block/seed$(seed))
	grep -q '^FAIL  idle power is .* (seed $(POWER_FAULT_SEED))$$' $(POWER_FAULTS)/one_seed.txt
	test $$(grep -c '^seed .* pass$$' $(POWER_FAULTS)/one_seed.txt) -eq $(words $(POWER_OTHER_SEEDS))
	! $(MAKE) --no-print-directory NUM_THREADS=$(POWER_THREADS) POWER_SOURCE=$(POWER_FAULTS)/none POWER_INPUTS=$(POWER_FAULTS)/inputs \
	  POWER_OUT=$(POWER_FAULTS)/missing.txt $(POWER_FAULTS)/inputs/snapshot.txt
	grep -q '^FAIL  missing $(POWER_FAULTS)/none/hwc_slice$(REV_SUFFIX)/8_eco.odb' $(POWER_FAULTS)/missing.txt
	! $(MAKE) --no-print-directory NUM_THREADS=$(POWER_THREADS) POWER_OUT=$(POWER_FAULTS)/zero.txt $(POWER_FAULT_RUNS)/zero/activity.txt
	grep -q '^FAIL  no zero activity' $(POWER_FAULTS)/zero.txt
	grep -q 'window of zero length' $(POWER_FAULT_RUNS)/zero/activity.err
	mkdir -p $(POWER_FAULT_RUNS)/empty
	cp $(POWER_FAULT_RUNS)/idle/activity.txt $(POWER_FAULT_RUNS)/empty/
	: > $(POWER_FAULT_RUNS)/empty/window.saif
	! { $(MAKE) --no-print-directory NUM_THREADS=$(POWER_THREADS) POWER_OUT=$(POWER_FAULTS)/empty.txt $(POWER_FAULT_RUNS)/empty/power.txt && \
	  $(OWN_PYTHON) tests/power/idle_power.py --idle $(POWER_FAULT_RUNS)/empty --workload $(POWER_FAULT_RUNS)/workload \
	    --inputs $(POWER_INPUTS) --limit-pct $(POWER_LIMIT_PCT) --max-unannotated-pct $(POWER_MAX_UNANNOTATED_PCT) \
	    --out $(POWER_FAULTS)/empty.txt; }
	grep '^FAIL' $(POWER_FAULTS)/empty.txt
