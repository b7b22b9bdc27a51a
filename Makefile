NUM_THREADS ?= 4
export NUM_THREADS

include tools/tools.mk

.PHONY: all place clock groute route eco final synth floorplan pdn views views-hwc handoff signoff pictures check-floorplan test-check-floorplan model FORCE
.DELETE_ON_ERROR:

all: place

# KIT VIEWS FOR THE GDS
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LYT := $(KIT)/KLayout/asap7.lyt
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeregfile_128x64 fakeram_256x128 fakeram_256x64,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT := klayout

# SOURCES
RTL_COMMON := rtl/hwc_pkg.sv $(sort $(filter-out rtl/hwc_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(wildcard rtl/lib/*.sv))
RTL_SLICE := $(RTL_COMMON) $(shell find rtl/slice -name '*.sv' | sort)
RTL_TOP := $(RTL_SLICE) $(shell find rtl/top -name '*.sv' | sort)
FLOW_LIB := flow/lib/kit.tcl flow/lib/flow.tcl flow/lib/scan.tcl $(PNR_HOOKS)

# CONTENT STAMPS
# A stamp is rewritten only when the names or contents of its inputs change, so a stage reruns
# on a real change and not on a newer date. Each make writes its own temporary file, since CI's
# steps run side by side and evaluate the same stamps.
define content_stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { echo $(2); cat $(2); } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# LEVEL RULES
# $(call level_rules,LEVEL,RTL,BLACKBOXES,EXTRA_INPUTS,BLOCK_GDS)
# Every layout stage reads the constraints and the extra inputs (the slice's views), so each
# stage's stamp holds them.
define level_rules
$(1)_build := build/$(1)

$$(eval $$(call content_stamp,build/$(1)/stamps/synth,$(2) constraints/$(1).func.sdc tools/synth.tcl flow/lib/kit.tcl))
build/$(1)/synth/$(1).v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_BLACKBOXES="$(3)" SYNTH_SDC=constraints/$(1).func.sdc \
	  SYNTH_OUT_DIR=build/$(1)/synth SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) > build/$(1)/logs/1_synth.log 2>&1

$$(eval $$(call content_stamp,build/$(1)/stamps/floorplan,build/$(1)/synth/$(1).v flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_LIB) constraints/$(1).func.sdc $(4)))
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$$(call pnr,flow/$(1)/floorplan.tcl,build/$(1)/logs/2_floorplan.log) > /dev/null

$$(eval $$(call content_stamp,build/$(1)/stamps/pdn,build/$(1)/2_floorplan.odb flow/$(1)/setup.tcl flow/$(1)/pdn.tcl $(FLOW_LIB) constraints/$(1).func.sdc $(4)))
build/$(1)/3_pdn.odb: build/$(1)/stamps/pdn
	$$(call pnr,flow/$(1)/pdn.tcl,build/$(1)/logs/3_pdn.log) > /dev/null

$$(eval $$(call content_stamp,build/$(1)/stamps/place,build/$(1)/3_pdn.odb flow/$(1)/setup.tcl flow/$(1)/place.tcl $(FLOW_LIB) constraints/$(1).func.sdc $(4)))
build/$(1)/4_place.odb: build/$(1)/stamps/place
	$$(call pnr,flow/$(1)/place.tcl,build/$(1)/logs/4_place.log) > /dev/null

$$(eval $$(call content_stamp,build/$(1)/stamps/clock,build/$(1)/4_place.odb flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(FLOW_LIB) constraints/$(1).func.sdc $(4)))
build/$(1)/5_clock.odb: build/$(1)/stamps/clock
	$$(call pnr,flow/$(1)/clock.tcl,build/$(1)/logs/5_clock.log) > /dev/null

$$(eval $$(call content_stamp,build/$(1)/stamps/groute,build/$(1)/5_clock.odb flow/$(1)/setup.tcl flow/$(1)/groute.tcl $(FLOW_LIB) constraints/$(1).func.sdc $(4)))
build/$(1)/6_groute.odb: build/$(1)/stamps/groute
	$$(call pnr,flow/$(1)/groute.tcl,build/$(1)/logs/6_groute.log) > /dev/null

$$(eval $$(call content_stamp,build/$(1)/stamps/route,build/$(1)/6_groute.odb flow/$(1)/setup.tcl flow/$(1)/route.tcl $(FLOW_LIB) constraints/$(1).func.sdc $(4)))
build/$(1)/7_route.odb: build/$(1)/stamps/route
	$$(call pnr,flow/$(1)/route.tcl,build/$(1)/logs/7_route.log) > /dev/null

$$(eval $$(call content_stamp,build/$(1)/stamps/eco,build/$(1)/7_route.odb flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(FLOW_LIB) constraints/$(1).func.sdc $(4)))
build/$(1)/8_eco.odb: build/$(1)/stamps/eco
	$$(call pnr,flow/$(1)/eco.tcl,build/$(1)/logs/8_eco.log) > /dev/null

# The final DEF is the ECO stage's; its GDS takes the kit's cells and the hardened blocks' GDS.
build/$(1)/final/$(1).gds: build/$(1)/8_eco.odb flow/lib/stream.py $(5)
	@mkdir -p build/$(1)/final
	cp build/$(1)/8_eco.def build/$(1)/final/$(1).def
	$(KLAYOUT) -zz -r flow/lib/stream.py -rd tech=$(KIT_LYT) -rd def_file=build/$(1)/final/$(1).def \
	  -rd lefs="$(KIT_LEFS) $(filter %.lef,$(4))" -rd gds_files="$(5) $(KIT_GDS)" -rd empty="fake*" \
	  -rd gds_out=$$@ > build/$(1)/logs/8_stream.log 2>&1

# Sixteen colours keep a picture small enough to commit.

build/$(1)/%.png: build/$(1)/%.odb
	PICTURE_DEF=build/$(1)/$$*.def PICTURE_PNG=$$@ PICTURE_LEFS="$(filter %.lef,$(4))" \
	  $(PICTURE) flow/lib/picture.tcl > build/$(1)/logs/picture.log 2>&1
	convert $$@ -colors 16 $$@

synth-$(1): build/$(1)/synth/$(1).v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/4_place.odb
clock-$(1): build/$(1)/5_clock.odb
groute-$(1): build/$(1)/6_groute.odb
route-$(1): build/$(1)/7_route.odb
eco-$(1): build/$(1)/8_eco.odb
final-$(1): build/$(1)/final/$(1).gds
picture-$(1): build/$(1)/4_place.png build/$(1)/8_eco.png
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) clock-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) picture-$(1)
endef

# SLICE
$(eval $(call level_rules,hwc_slice,$(RTL_SLICE),,))

# The top places the routed slice by its abstract and timing views, one session a corner.
SLICE_VIEWS := build/hwc_slice/views/hwc_slice.lef \
  $(foreach view,slow typical fast,build/hwc_slice/views/hwc_slice_$(view).lib)
$(eval $(call content_stamp,build/hwc_slice/stamps/views,build/hwc_slice/8_eco.odb flow/hwc_slice/setup.tcl flow/hwc_slice/views.tcl $(FLOW_LIB)))
$(SLICE_VIEWS) &: build/hwc_slice/stamps/views
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner $(call pnr,flow/hwc_slice/views.tcl,build/hwc_slice/logs/views_$$corner.log) > /dev/null || exit 1; \
	done
views-hwc_slice: $(SLICE_VIEWS)

# TOP
# Every layout stage of the top also reads the clock trunk's balancing procedures.
TOP_INPUTS := $(SLICE_VIEWS) flow/hwc/clock_balance.tcl
$(eval $(call level_rules,hwc,$(RTL_TOP),hwc_slice,$(TOP_INPUTS),build/hwc_slice/final/hwc_slice.gds))

# The top's views for the chip top, one session a corner, as the slice's are written
TOP_VIEWS := build/hwc/views/hwc.lef $(foreach view,slow typical fast,build/hwc/views/hwc_$(view).lib)
$(eval $(call content_stamp,build/hwc/stamps/views,build/hwc/8_eco.odb flow/hwc/setup.tcl flow/hwc/views.tcl $(FLOW_LIB) $(SLICE_VIEWS)))
$(TOP_VIEWS) &: build/hwc/stamps/views
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner $(call pnr,flow/hwc/views.tcl,build/hwc/logs/views_$$corner.log) > /dev/null || exit 1; \
	done
views-hwc: $(TOP_VIEWS)

# B0
# B0 is the top with the north strip cut off, on four slices of a lower outline that give the
# band back height (specification, B0 outline). The B0 slice is built by the slice's rules in
# build/hwc_slice_b0 with its outline from FLOW_SLICE_OUTLINE, and B0 by the top's rules in
# build/hwc_b0 from that slice's views. Each layout session gets its build folder from the
# environment, B0's also the cut, the slice views and A0's placed DEF, whose die and west, east
# and south pins B0 keeps. Both synthesis steps copy A0's netlists, since the RTL is the same.
B0_PNR := $$(call pnr

# B0 SLICE
B0_SLICE_DIR := build/hwc_slice_b0
B0_SLICE_OUTLINE := 151.632 93.960
B0_SLICE_ENV := FLOW_BUILD=$(B0_SLICE_DIR) FLOW_SLICE_OUTLINE="$(B0_SLICE_OUTLINE)"
B0_SLICE_RULES := $(call level_rules,hwc_slice,$(RTL_SLICE),,)
B0_SLICE_RULES := $(subst build/hwc_slice/,$(B0_SLICE_DIR)/,$(B0_SLICE_RULES))
B0_SLICE_RULES := $(subst -hwc_slice:,-hwc_slice_b0:,$(subst -hwc_slice ,-hwc_slice_b0 ,$(B0_SLICE_RULES)))
B0_SLICE_RULES := $(subst $(B0_PNR),$(B0_SLICE_ENV) $(B0_PNR),$(B0_SLICE_RULES))
B0_SLICE_RULES := $(subst $(SYNTH),mkdir -p $(B0_SLICE_DIR)/synth && cp build/hwc_slice/synth/hwc_slice.v $(B0_SLICE_DIR)/synth/hwc_slice.v,$(B0_SLICE_RULES))
$(eval $(B0_SLICE_RULES))
$(B0_SLICE_DIR)/synth/hwc_slice.v: build/hwc_slice/synth/hwc_slice.v

B0_SLICE_VIEWS := $(subst build/hwc_slice/,$(B0_SLICE_DIR)/,$(SLICE_VIEWS))
$(eval $(call content_stamp,$(B0_SLICE_DIR)/stamps/views,$(B0_SLICE_DIR)/8_eco.odb flow/hwc_slice/setup.tcl flow/hwc_slice/views.tcl $(FLOW_LIB)))
$(B0_SLICE_VIEWS) &: $(B0_SLICE_DIR)/stamps/views
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner $(B0_SLICE_ENV) $(call pnr,flow/hwc_slice/views.tcl,$(B0_SLICE_DIR)/logs/views_$$corner.log) > /dev/null || exit 1; \
	done
views-hwc_slice_b0: $(B0_SLICE_VIEWS)
.PHONY: views-hwc_slice_b0 picture-hwc_slice_b0

# B0 TOP
B0_DIR := build/hwc_b0
B0_NORTH_CUT := 0.12
B0_PIN_REFERENCE := build/hwc/4_place.def
B0_ENV := FLOW_BUILD=$(B0_DIR) FLOW_NORTH_CUT=$(B0_NORTH_CUT) FLOW_PIN_REFERENCE=$(B0_PIN_REFERENCE) \
  SLICE_VIEWS=$(B0_SLICE_DIR)/views
B0_INPUTS := $(B0_SLICE_VIEWS) flow/hwc/clock_balance.tcl
B0_RULES := $(call level_rules,hwc,$(RTL_TOP),hwc_slice,$(B0_INPUTS),$(B0_SLICE_DIR)/final/hwc_slice.gds)
B0_RULES := $(subst build/hwc/,$(B0_DIR)/,$(B0_RULES))
B0_RULES := $(subst -hwc:,-hwc_b0:,$(subst -hwc ,-hwc_b0 ,$(B0_RULES)))
B0_RULES := $(subst $(B0_PNR),$(B0_ENV) $(B0_PNR),$(B0_RULES))
B0_RULES := $(subst $(SYNTH),mkdir -p $(B0_DIR)/synth && cp build/hwc/synth/hwc.v $(B0_DIR)/synth/hwc.v,$(B0_RULES))
$(eval $(B0_RULES))
$(B0_DIR)/synth/hwc.v: build/hwc/synth/hwc.v
$(B0_DIR)/2_floorplan.odb: $(B0_PIN_REFERENCE)

B0_VIEWS := $(subst build/hwc/,$(B0_DIR)/,$(TOP_VIEWS))
$(eval $(call content_stamp,$(B0_DIR)/stamps/views,$(B0_DIR)/8_eco.odb flow/hwc/setup.tcl flow/hwc/views.tcl $(FLOW_LIB) $(B0_SLICE_VIEWS)))
$(B0_VIEWS) &: $(B0_DIR)/stamps/views
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner $(B0_ENV) $(call pnr,flow/hwc/views.tcl,$(B0_DIR)/logs/views_$$corner.log) > /dev/null || exit 1; \
	done
views-hwc_b0: $(B0_VIEWS)
.PHONY: views-hwc_b0 picture-hwc_b0

# PIN COMPARISON
# B0's pins against A0's, by abstract and by placed DEF. The abstract is the LEF view where it
# has been written, else the final or the placed DEF. Both levels' databases are read as they
# stand and are not rebuilt here.
PINS_PYTHON ?= python3
pins_abstract = $(firstword $(wildcard build/$(1)/views/hwc.lef build/$(1)/final/hwc.def) build/$(1)/4_place.def)

pin-comparison:
	@mkdir -p $(B0_DIR)
	$(PINS_PYTHON) tests/pins/compare_pins.py --report $(B0_DIR)/pin_comparison.rpt \
	  --pair abstract $(call pins_abstract,hwc) $(call pins_abstract,hwc_b0) \
	  --pair placed build/hwc/4_place.def $(B0_DIR)/4_place.def

# Every bad case must fail on its own fault, and the good ones must pass. Two faults are made
# in copies of B0's placed DEF, the others in small DEF and LEF files from the same script.
test-pin-comparison: $(B0_DIR)/4_place.def
	$(PINS_PYTHON) tests/cases/pins/make_cases.py $< $(B0_DIR)/pin_cases
	$(PINS_PYTHON) tests/pins/run_cases.py tests/cases/pins/cases.txt --cases $(B0_DIR)/pin_cases --b0 $<
.PHONY: pin-comparison test-pin-comparison

# HAND-OFF
# Each level's GDS, abstract, timing views, netlist, parasitics and constraints, from its ECO
# database, with a checksum list.
HANDOFF_DIR := build/handoff
build/%/views/netlist.v: build/%/8_eco.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(call pnr,tests/scan/write_netlist.tcl,build/$*/logs/netlist.log) > /dev/null

# The placement stage writes its DEF, and the ECO stage its DEF and parasitics, beside their
# databases.
build/%/4_place.def: build/%/4_place.odb ;
build/%/8_eco.def build/%/8_eco.spef: build/%/8_eco.odb ;

# Constraints of each mode with their clock references resolved on the level's layout, since the
# project's own source the sign-off command's helper. $(call handoff_sdc_rule,LEVEL,DESIGN,ENV,VIEWS)
define handoff_sdc_rule
build/$(1)/handoff_sdc/$(2).%.sdc: build/$(1)/8_eco.odb build/$(1)/8_eco.spef constraints/$(2).%.sdc flow/lib/handoff_sdc.tcl $(4)
	$(3) SDC_LEVEL=$(2) SDC_MODE=$$* $$(call pnr,flow/lib/handoff_sdc.tcl,build/$(1)/logs/handoff_sdc_$$*.log) > /dev/null
	@! grep -n '^source' $$@
endef
$(eval $(call handoff_sdc_rule,hwc_slice,hwc_slice,,))
$(eval $(call handoff_sdc_rule,hwc,hwc,,$(SLICE_VIEWS)))
$(eval $(call handoff_sdc_rule,hwc_slice_b0,hwc_slice,$(B0_SLICE_ENV),))
$(eval $(call handoff_sdc_rule,hwc_b0,hwc,$(B0_ENV),$(B0_SLICE_VIEWS)))

# A0 and B0 each hand off their slice and top. B0's files keep the level names, hwc_slice and
# hwc, in folders of their own.
HANDOFF_LEVELS := hwc_slice hwc hwc_slice_b0 hwc_b0
handoff_design = $(patsubst %_b0,%,$(1))
handoff: $(foreach level,$(HANDOFF_LEVELS),final-$(level) build/$(level)/views/netlist.v \
    $(foreach mode,func shift,build/$(level)/handoff_sdc/$(call handoff_design,$(level)).$(mode).sdc)) \
  $(SLICE_VIEWS) $(TOP_VIEWS) $(B0_SLICE_VIEWS) $(B0_VIEWS)
	rm -rf $(HANDOFF_DIR)
	for level in $(HANDOFF_LEVELS); do \
	  design=$${level%_b0} && \
	  mkdir -p $(HANDOFF_DIR)/$$level && \
	  cp build/$$level/final/$$design.gds build/$$level/views/$$design.lef build/$$level/views/$${design}_*.lib \
	    build/$$level/handoff_sdc/$$design.func.sdc build/$$level/handoff_sdc/$$design.shift.sdc $(HANDOFF_DIR)/$$level/ && \
	  cp build/$$level/views/netlist.v $(HANDOFF_DIR)/$$level/$$design.v && \
	  cp build/$$level/8_eco.spef $(HANDOFF_DIR)/$$level/$$design.spef || exit 1; \
	done
	cd $(HANDOFF_DIR) && sha256sum */* > SHA256SUMS
	@cat $(HANDOFF_DIR)/SHA256SUMS

# SIGN-OFF
# Every level from its sources to GDS, ECO included, then a whole sign-off run of each level
# and the project's own checks. The two revisions' runs go side by side, each top after its
# slice, whose run the top's levels check reads, and the own checks run one after the other
# beside them, on SIGNOFF_CHECK_THREADS threads, since they only read the built layouts. Every
# step runs even after one fails, and any failure fails the target. The layouts are built
# SIGNOFF_BUILD_JOBS at a time on NUM_THREADS threads each (the layouts repeat exactly at a
# fixed thread count, and the signed-off ones were built at 4), and each whole run gets
# SIGNOFF_THREADS cores. SIGNOFF_RECORD=--record renews runs/signoff.csv, and
# SIGNOFF_RELEASE=--release applies the release bars to the same whole runs, whose figures must
# then lie within the record's tolerance. The sign-off command takes only one of the two.
SIGNOFF_LEVELS := $(HANDOFF_LEVELS)
SIGNOFF_CHECKS := scan layout xcheck-rtl flat-timing idle-power scan-b0 layout-b0 flat-timing-b0 idle-power-b0 \
  pin-comparison model-ports
SIGNOFF_CHECK_THREADS ?= 3
SIGNOFF_THREADS ?= 6
SIGNOFF_BUILD_JOBS ?= 2
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_VERDICTS := $(foreach level,$(SIGNOFF_LEVELS),build/signoff/$(level).verdict)

$(SIGNOFF_VERDICTS): build/signoff/%.verdict: FORCE
	@mkdir -p build/signoff
	@rm -f $@
	-$(SIGNOFF) signoff/$*.toml $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff/$* > build/signoff/$*.log 2>&1
	@tail -1 build/signoff/$*.log > $@
	@echo "signoff $*: $$(cat $@)"
build/signoff/hwc.verdict: build/signoff/hwc_slice.verdict
build/signoff/hwc_b0.verdict: build/signoff/hwc_slice_b0.verdict

# Each own check's result, one line a check, in build/signoff/own_checks.result
build/signoff/own_checks.result: FORCE
	@mkdir -p build/signoff
	@rm -f $@
	@for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check NUM_THREADS=$(SIGNOFF_CHECK_THREADS) > build/signoff/$$check.log 2>&1; then \
	    echo "own check $$check: passed" >> $@; \
	  else \
	    echo "own check $$check: FAILED (build/signoff/$$check.log)" >> $@; \
	  fi; \
	done

signoff:
	@if [ -n "$(SIGNOFF_RECORD)" ] && [ -n "$(SIGNOFF_RELEASE)" ]; then \
	  echo "SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other: a release run compares its figures with runs/signoff.csv"; exit 2; \
	fi
	$(MAKE) --no-print-directory -j $(SIGNOFF_BUILD_JOBS) handoff
	$(MAKE) --no-print-directory -j 3 $(SIGNOFF_VERDICTS) build/signoff/own_checks.result
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  grep -q '^SIGNOFF PASS' build/signoff/$$level.verdict || failed=1; \
	done; \
	cat build/signoff/own_checks.result; \
	test $$(grep -c ': passed$$' build/signoff/own_checks.result) -eq $(words $(SIGNOFF_CHECKS)) || failed=1; \
	for level in $(SIGNOFF_LEVELS); do echo "signoff $$level: $$(cat build/signoff/$$level.verdict)"; done; \
	test $$failed -eq 0

synth: synth-hwc_slice synth-hwc
floorplan: floorplan-hwc_slice floorplan-hwc
pdn: pdn-hwc_slice pdn-hwc
place: place-hwc_slice place-hwc
clock: clock-hwc_slice clock-hwc
groute: groute-hwc_slice groute-hwc
route: route-hwc_slice route-hwc
eco: eco-hwc_slice eco-hwc
final: final-hwc_slice final-hwc
views: views-hwc_slice views-hwc
pictures: picture-hwc_slice picture-hwc

# FLOORPLAN AND SCAN CHECK
check-floorplan: check-floorplan-hwc_slice check-floorplan-hwc
check-floorplan-%: build/%/4_place.odb
	CHECK_LEVEL=$* $(call pnr,flow/check_floorplan.tcl,build/$*/logs/check_floorplan.log) > /dev/null

# The check must fail on a placement with deliberate faults.
test-check-floorplan: build/hwc_slice/4_place.odb
	! CHECK_LEVEL=hwc_slice CHECK_CASE=tests/cases/check_floorplan/bad_slice.tcl \
	  $(call pnr,flow/check_floorplan.tcl,build/hwc_slice/logs/check_floorplan_bad.log) > /dev/null
	grep -c '^FAIL' build/hwc_slice/logs/check_floorplan_bad.log

# CONTINUOUS INTEGRATION
# Each step runs on its own, writes its own log and counts once; the run fails if any step fails.
# The steps run side by side as make jobs, CI_JOBS at a time, each after the steps whose results
# it reads: a level's early run, floorplan check and proof after its flow, the top's flow after
# the slice's, B0's flows after A0's, the pin comparison after B0's top, the hand-off after the
# port-model comparison, and the own checks after both flows. Thread counts are pinned per step, so that the jobs together fit the machine. Make
# starts the ready steps in the order of CI_STEPS, so the top's flow takes the first free job
# after the slice's. The flow runs to the routed, ECO-repaired database and its GDS at each level.
SIGNOFF = signoff run -j $(SIGNOFF_THREADS)
CI_SIGNOFF = signoff run -j $(CI_BENCH_THREADS)
CI_JOBS ?= 4
CI_FLOW_THREADS ?= 4
CI_BENCH_THREADS ?= 3
CI_LEVELS := hwc_slice hwc
CI_STEPS := $(foreach level,$(CI_LEVELS),mutants-$(level)) flow-hwc_slice flow-hwc \
  $(foreach level,$(CI_LEVELS),bench-$(level)) \
  $(foreach level,$(CI_LEVELS),early-$(level) check-floorplan-$(level) equiv-$(level)) \
  test-check-floorplan test-equiv own-checks test-own-checks \
  flow-hwc_slice_b0 flow-hwc_b0 equiv-hwc_b0 pin-comparison test-pin-comparison model-ports handoff

ci: | build/ci
	@rm -f build/ci/*.result
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix build/ci/step-,$(CI_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  read result seconds < build/ci/$$step.result || { result=FAILED; seconds=0; }; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  echo "ci: $$step $$result in $$seconds s (build/ci/$$step.log)"; \
	done; \
	for level in $(CI_LEVELS) hwc_slice_b0 hwc_b0; do cat build/$$level/reports/*.summary 2>/dev/null; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

build/ci:
	mkdir -p $@

build/ci/step-%: FORCE | build/ci
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-$* NUM_THREADS=$(CI_FLOW_THREADS) > build/ci/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "$$result $$(( $$(date +%s) - start ))" > build/ci/$*.result; \
	echo "ci: $* $$result in $$(( $$(date +%s) - start )) s"

# ORDER OF STEPS
# The scan netlists of the own checks and the slice's proof folder are shared, so the steps
# that write them run one after the other.
build/ci/step-flow-hwc: build/ci/step-flow-hwc_slice
$(foreach level,$(CI_LEVELS),$(eval build/ci/step-early-$(level) build/ci/step-check-floorplan-$(level) build/ci/step-equiv-$(level): build/ci/step-flow-$(level)))
build/ci/step-test-check-floorplan: build/ci/step-flow-hwc_slice
build/ci/step-test-equiv: build/ci/step-equiv-hwc_slice build/ci/step-flow-hwc
build/ci/step-own-checks: build/ci/step-flow-hwc
build/ci/step-test-own-checks: build/ci/step-own-checks
build/ci/step-flow-hwc_slice_b0: build/ci/step-flow-hwc_slice
build/ci/step-equiv-hwc_b0: build/ci/step-flow-hwc_b0 build/ci/step-equiv-hwc
build/ci/step-flow-hwc_b0: build/ci/step-flow-hwc_slice_b0 build/ci/step-flow-hwc
build/ci/step-pin-comparison build/ci/step-test-pin-comparison: build/ci/step-flow-hwc_b0
build/ci/step-model-ports: build/ci/step-flow-hwc_b0
build/ci/step-handoff: build/ci/step-model-ports

ci-bench-%:
	$(CI_SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage --out build/ci/$*.bench

ci-mutants-%:
	$(CI_SIGNOFF) signoff/$*.toml --only mutants --out build/ci/$*.mutants

# Negative setup or hold slack of the flow's last stage fails unless signoff/pending lists
# LEVEL:slack, or flow-slack-LEVEL where sign-off's own reading of the layout passes, and a router
# violation unless it lists LEVEL:routing.
ci-flow-%: final-%
	@cat build/$*/reports/8_eco.summary
	@set -- $$(head -1 build/$*/reports/8_eco.summary); \
	if awk -v setup="$$3" -v hold="$$7" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then \
	  if grep -q '^\($*:slack\|flow-slack-$*\) ' signoff/pending; then \
	    echo "negative slack, listed in signoff/pending:"; grep '^\($*:slack\|flow-slack-$*\) ' signoff/pending; \
	  else \
	    echo "negative slack that signoff/pending does not list"; exit 1; \
	  fi; \
	fi
	@violations=$$(awk '/^router_violations/ { print $$2 }' build/$*/reports/8_eco.summary); \
	if [ -z "$$violations" ]; then echo "no router violation count in the summary"; exit 1; fi; \
	if [ "$$violations" -gt 0 ] && ! grep -q '^$*:routing' signoff/pending; then \
	  echo "$$violations router violations that signoff/pending does not list"; exit 1; \
	fi

ci-early-%: build/%/4_place.odb
	signoff run -j $(NUM_THREADS) signoff/$*.toml --early build/$*/4_place.def --out build/ci/$*.early

ci-check-floorplan-%: check-floorplan-%
	@true

ci-test-check-floorplan: test-check-floorplan
	@true

# An own check that fails passes here only while signoff/pending lists its target by name.
ci-own-checks:
	@for check in scan layout xcheck-rtl; do \
	  if $(MAKE) --no-print-directory $$check; then continue; fi; \
	  if grep -q "^$$check " signoff/pending; then \
	    echo "$$check failed, listed in signoff/pending:"; grep "^$$check " signoff/pending; \
	  else \
	    echo "$$check failed and signoff/pending does not list it"; exit 1; \
	  fi; \
	done

ci-test-own-checks: test-own-checks
	@true

# The last netlist of each level's flow against the RTL; a failure must be listed by target name.
ci-equiv-%:
	@if $(MAKE) --no-print-directory equiv-$*; then exit 0; fi; \
	if grep -q "^equiv-$* " signoff/pending; then \
	  echo "equiv-$* failed, listed in signoff/pending:"; grep "^equiv-$* " signoff/pending; \
	else \
	  echo "equiv-$* failed and signoff/pending does not list it"; exit 1; \
	fi

ci-test-equiv: test-equiv
	@true

ci-pin-comparison: pin-comparison
	@true

ci-test-pin-comparison: test-pin-comparison
	@true

# Both revisions' models against their layouts, and the check's bad cases
ci-model-ports: $(TOP_VIEWS) $(B0_VIEWS)
	$(MAKE) --no-print-directory model-ports test-model-ports

# The hand-off folder of both revisions, as make signoff builds it from a clean checkout; the
# views come from the model-ports step, and the netlists and constraints are written here.
ci-handoff:
	$(MAKE) --no-print-directory -j 2 handoff

.PHONY: ci ci-test-check-floorplan ci-own-checks ci-test-own-checks ci-test-equiv ci-pin-comparison \
  ci-test-pin-comparison ci-model-ports ci-handoff

# MODELS AND TESTS
-include model/model.mk
-include tb/tb.mk
include tests/own_checks.mk
include tests/views/views.mk
include tools/equiv.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing" >&2
	@exit 1
endif

FORCE:
