EQUIV_STAGE ?= 8_eco
EQUIV_WALL_S ?= 1800
EQUIV_JOB = tclsh tools/equiv_job.tcl

# eqcheck refuses a path through a symbolic link and inputs in the folder it runs in, so it runs
# in the real build folder of a level with its inputs one folder below.
EQUIV_BUILD := $(or $(realpath build),$(CURDIR)/build)

ifeq ($(RTL_SLICE),)
$(error tools/equiv.mk needs the RTL lists of the Makefile, so it must be included after them)
endif

.PHONY: equiv test-equiv test-equiv-copies

# $(call equiv_job,LEVEL,NETLIST,REPORT)
equiv_job = $(EQUIV_JOB) job -top $(1) -golden ref/$(1).v -netlist $(2) -report $(3) -hints stages \
  -wall $(EQUIV_WALL_S) -threads $(NUM_THREADS) $(EQUIV_OPTIONS_$(1))

# Job options by level
# The top's reference reads past the ends of some arrays, which gives x, so an x there may take
# any value. Without a named reset its registers found no relation to the reference.
EQUIV_OPTIONS_hwc_slice := -clocks clk_core
EQUIV_OPTIONS_hwc := -clocks "clk_core clk_reg" -resets "rst_core_n rst_reg_n" -reset_cycles 8 -golden_x dont_care

# LEVEL RULES
# $(call equiv_rules,LEVEL,RTL,BLACKBOXES)
define equiv_rules
$(1)_equiv := $(EQUIV_BUILD)/$(1)/equiv

# Netlist of the last stage, and its copy without scan outputs
$$($(1)_equiv)/net/$(1).functional.v: build/$(1)/$(EQUIV_STAGE).odb tools/equiv_netlist.tcl
	@mkdir -p $$(@D)
	EQUIV_STAGE_DB=build/$(1)/$(EQUIV_STAGE).odb EQUIV_NETLIST=$$($(1)_equiv)/net/$(1).v EQUIV_FUNCTIONAL_NETLIST=$$@ \
	  $$(call pnr,tools/equiv_netlist.tcl,$$($(1)_equiv)/netlist.log) > /dev/null

# Reference
$$($(1)_equiv)/ref/$(1).v: $(2) tools/equiv_job.tcl flow/lib/kit.tcl
	@mkdir -p $$(@D)
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(shell $(EQUIV_JOB) libraries)) $(addprefix --blackbox ,$(3)) \
	  --remove-port scan_out --threads $(NUM_THREADS) --findings $$($(1)_equiv)/ref/findings.txt \
	  -o $$@ $(2) > $$($(1)_equiv)/ref.log 2>&1 || { tail -20 $$($(1)_equiv)/ref.log; exit 1; }

# Hints from the synthesis stages
$$($(1)_equiv)/stages/hints.lec: build/$(1)/synth/$(1).v
	rm -rf $$(@D)
	cp -r build/$(1)/synth/stages $$(@D)

equiv-$(1): $$($(1)_equiv)/net/$(1).functional.v $$($(1)_equiv)/ref/$(1).v $$($(1)_equiv)/stages/hints.lec
	$$(call equiv_job,$(1),net/$(1).functional.v,report.json) > $$($(1)_equiv)/job.yaml
	cd $$($(1)_equiv) && rm -f report.json && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; grep -h 'Verdict' $$($(1)_equiv)/eqcheck.log || tail -5 $$($(1)_equiv)/eqcheck.log; \
	  echo "equiv-$(1): exit $$$$status ($$($(1)_equiv)/eqcheck.log)"; exit $$$$status

.PHONY: equiv-$(1)
endef

$(eval $(call equiv_rules,hwc_slice,$(RTL_SLICE),))
$(eval $(call equiv_rules,hwc,$(RTL_TOP),hwc_slice))

# B0 comes from the top's synthesis and RTL, so it takes the top's reference and hints, and its
# own ECO-stage netlist.
hwc_b0_equiv := $(EQUIV_BUILD)/hwc_b0/equiv
$(hwc_b0_equiv)/net/hwc.functional.v: build/hwc_b0/$(EQUIV_STAGE).odb tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	EQUIV_STAGE_DB=build/hwc_b0/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(hwc_b0_equiv)/net/hwc.v EQUIV_FUNCTIONAL_NETLIST=$@ \
	  $(call pnr,tools/equiv_netlist.tcl,$(hwc_b0_equiv)/netlist.log) > /dev/null

$(hwc_b0_equiv)/ref/hwc.v: $(hwc_equiv)/ref/hwc.v
	rm -rf $(@D)
	mkdir -p $(hwc_b0_equiv)
	cp -r $(<D) $(@D)

$(hwc_b0_equiv)/stages/hints.lec: $(hwc_equiv)/stages/hints.lec
	rm -rf $(@D)
	mkdir -p $(hwc_b0_equiv)
	cp -r $(<D) $(@D)

equiv-hwc_b0: $(hwc_b0_equiv)/net/hwc.functional.v $(hwc_b0_equiv)/ref/hwc.v $(hwc_b0_equiv)/stages/hints.lec
	$(call equiv_job,hwc,net/hwc.functional.v,report.json) > $(hwc_b0_equiv)/job.yaml
	cd $(hwc_b0_equiv) && rm -f report.json && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(hwc_b0_equiv)/eqcheck.log || tail -5 $(hwc_b0_equiv)/eqcheck.log; \
	  echo "equiv-hwc_b0: exit $$status ($(hwc_b0_equiv)/eqcheck.log)"; exit $$status

.PHONY: equiv-hwc_b0

equiv: equiv-hwc_slice equiv-hwc equiv-hwc_b0

# MUTANT
# The first two-input AND of the slice becomes an OR; the proof must end as not equivalent (exit 1).
EQUIV_MUTANT_CELL := AND2x2_ASAP7_75t_L
EQUIV_MUTANT_INTO := OR2x2_ASAP7_75t_L

# A clock gate copy whose enable is not its original's must stop the top's netlist script.
test-equiv-copies: build/hwc/$(EQUIV_STAGE).odb tools/equiv_netlist.tcl tests/cases/equiv/copy_enable.tcl
	@mkdir -p $(hwc_equiv)/copy_case
	! EQUIV_STAGE_DB=$< EQUIV_NETLIST=$(hwc_equiv)/copy_case/hwc.v EQUIV_FUNCTIONAL_NETLIST=$(hwc_equiv)/copy_case/hwc.functional.v \
	  EQUIV_CASE=tests/cases/equiv/copy_enable.tcl $(call pnr,tools/equiv_netlist.tcl,$(hwc_equiv)/copy_case/netlist.log) > /dev/null
	grep 'ENA is not its original' $(hwc_equiv)/copy_case/netlist.log

test-equiv: $(hwc_slice_equiv)/net/hwc_slice.functional.v $(hwc_slice_equiv)/ref/hwc_slice.v $(hwc_slice_equiv)/stages/hints.lec test-equiv-copies
	@mkdir -p $(hwc_slice_equiv)/mutant
	sed '0,/^ $(EQUIV_MUTANT_CELL) /s// $(EQUIV_MUTANT_INTO) /' $< > $(hwc_slice_equiv)/mutant/hwc_slice.functional.v
	! cmp -s $< $(hwc_slice_equiv)/mutant/hwc_slice.functional.v
	-diff $< $(hwc_slice_equiv)/mutant/hwc_slice.functional.v | head -4
	$(call equiv_job,hwc_slice,mutant/hwc_slice.functional.v,mutant/report.json) > $(hwc_slice_equiv)/mutant_job.yaml
	cd $(hwc_slice_equiv) || exit 2; rm -f mutant/report.json; $(EQUIV) --config mutant_job.yaml > mutant/eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict\|diagnosis' $(hwc_slice_equiv)/mutant/eqcheck.log | head -5; \
	  echo "test-equiv: exit $$status, 1 expected ($(hwc_slice_equiv)/mutant/eqcheck.log)"; test $$status -eq 1
