# FLAT TIMING
# The top with every slice copy in one design, from each level's ECO database and SPEF, timed in
# one session per corner and mode.
FLAT_DIR ?= $(OWN_DIR)/flat
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_CASES := $(FLAT_DIR)/cases
FLAT_CORNERS ?= SS FF
FLAT_MODES := func shift
FLAT_LEVELS := hwc_slice hwc
FLAT_SLICE_SPEF := $(FLAT_INPUTS)/hwc_slice.spef
FLAT_SLICE_VIEWS ?= $(call own_build,hwc_slice)/views
FLAT_REFERENCES := $(FLAT_DIR)/reference

.PHONY: flat-timing flat-inputs test-flat-timing

# INPUTS
# A level whose database is newer than its SPEF is still in its ECO stage, and one whose files
# change while they are taken is refused, so that no run mixes two builds. A build folder can be
# a symbolic link, which find enters only when the name ends in a slash.
flat-inputs:
	@mkdir -p $(FLAT_INPUTS)
	@for level in $(FLAT_LEVELS); do \
	  db=build/$${level}$(REV_SUFFIX)/8_eco.odb; spef=build/$${level}$(REV_SUFFIX)/8_eco.spef; \
	  if [ ! -s $$db ] || [ ! -s $$spef ]; then echo "FAIL  flat inputs: no $$db or $$spef"; exit 1; fi; \
	  if [ $$spef -ot $$db ]; then echo "FAIL  flat inputs: $$spef is older than $$db; run again once the ECO stage ends"; exit 1; fi; \
	  before=$$(stat -c '%Y %s' $$db $$spef); \
	  cp $$spef $(FLAT_INPUTS)/$$level.spef || exit 1; \
	  FLAT_DB=$$db FLAT_NETLIST=$(FLAT_INPUTS)/$$level.v FLAT_PINS=$(FLAT_INPUTS)/$$level.pins \
	    $(call pnr,tests/flat/write_netlist.tcl,$(FLAT_INPUTS)/$$level.log) > /dev/null \
	    && grep -q '^module' $(FLAT_INPUTS)/$$level.v \
	    || { echo "FAIL  flat inputs: no netlist from $$db ($(FLAT_INPUTS)/$$level.log)"; exit 1; }; \
	  if [ "$$before" != "$$(stat -c '%Y %s' $$db $$spef)" ]; then echo "FAIL  flat inputs: $$db changed while it was read; run again"; exit 1; fi; \
	  source="$$db of $$(date -r $$db '+%F %T'), sha256 $$(sha256sum $$db | cut -c1-12), SPEF of $$(date -r $$spef '+%F %T')"; \
	  newer=$$(find build/$${level}$(REV_SUFFIX)/ -maxdepth 1 -name '[2-7]_*.odb' -newer $$db -printf '%f\n' | sort | xargs); \
	  if [ -n "$$newer" ]; then source="$$source; a rebuild is under way ($$newer newer)"; fi; \
	  echo "$$source" > $(FLAT_INPUTS)/$$level.source; \
	  echo "flat: $$level $$(cat $(FLAT_INPUTS)/$$level.source)"; \
	done

# PORT REFERENCES
# $(call flat_reference,CORNER,MODE) times the top alone with the slice's views, one corner a
# session as the top's sign-off does, and writes the register that its constraints take for
# each clock's port budgets to reference/CORNER_MODE.txt.
flat_reference = mkdir -p $(FLAT_REFERENCES); rm -f $(FLAT_REFERENCES)/$(1)_$(2).txt; \
  FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_INPUTS=$(FLAT_INPUTS) FLAT_SLICE_VIEWS=$(FLAT_SLICE_VIEWS) \
  FLAT_OUT=$(FLAT_REFERENCES)/$(1)_$(2).txt \
  $(call pnr,tests/flat/top_reference.tcl,$(FLAT_REFERENCES)/$(1)_$(2).log) > /dev/null

# RUNS
# $(call flat_run,CORNER,MODE,NAME,SLICE_SPEFS,REFERENCE) writes NAME.txt. SLICE_SPEFS, one for
# each slice copy, stand in for the slice's own SPEF, and REFERENCE for the corner and mode's
# reference file.
flat_run = rm -f $(FLAT_DIR)/$(3).txt; FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_INPUTS=$(FLAT_INPUTS) \
  FLAT_SLICE_SPEFS="$(4)" FLAT_REFERENCE=$(or $(5),$(FLAT_REFERENCES)/$(1)_$(2).txt) \
  FLAT_OUT=$(FLAT_DIR)/$(3).txt \
  $(call pnr,tests/flat/flat_timing.tcl,$(FLAT_DIR)/$(3).log) > /dev/null

# Every corner and mode runs, and the target fails at the end if any of them failed.
flat-timing: flat-inputs
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    name=$${corner}_$${mode}; \
	    $(call flat_reference,$${corner},$${mode}) || failed=1; \
	    grep -E '^(pass|FAIL)' $(FLAT_REFERENCES)/$$name.txt \
	      || { echo "FAIL  $$corner $$mode no port reference ($(FLAT_REFERENCES)/$$name.log)"; failed=1; }; \
	    $(call flat_run,$${corner},$${mode},$$name,) || failed=1; \
	    grep -E '^(pass|FAIL|WARN|note)' $(FLAT_DIR)/$$name.txt \
	      || echo "FAIL  $$corner $$mode no result ($(FLAT_DIR)/$$name.log)"; \
	    grep -q '^failures 0$$' $(FLAT_DIR)/$$name.txt 2>/dev/null || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# TEST
# Slice copy u_slice2 with wires three times as heavy must fail setup inside that copy, and a
# missing SPEF must fail before anything is timed. A reference that names a register of
# u_slice2, as the mean of the flat session once took, must fail on its clock arrival. Shift
# constraints that count chain 31's ports on clk_core leave them with no hold check and must fail.
FLAT_WRONG_REFERENCE := u_slice2/u_tracker.g_entry[63].u_entry.dropped$$_DFF_P_/CLK
test-flat-timing: flat-inputs tests/cases/flat/scale_spef.py
	@mkdir -p $(FLAT_CASES)
	$(call flat_reference,SS,func)
	sed 's|reference clk_core [^ ]*|reference clk_core $(FLAT_WRONG_REFERENCE)|' \
	  $(FLAT_REFERENCES)/SS_func.txt > $(FLAT_CASES)/slice_register.reference
	! { $(call flat_run,SS,func,cases/slice_reference,,$(FLAT_CASES)/slice_register.reference); }
	grep -E '^FAIL' $(FLAT_DIR)/cases/slice_reference.txt
	grep -q '^FAIL  SS func reference clk_core u_slice2/' $(FLAT_DIR)/cases/slice_reference.txt
	$(OWN_PYTHON) tests/cases/flat/scale_spef.py 3 $(FLAT_SLICE_SPEF) $(FLAT_CASES)/heavy.spef
	! { $(call flat_run,SS,func,cases/heavy_slice2,$(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF) $(FLAT_CASES)/heavy.spef $(FLAT_SLICE_SPEF)); }
	grep -E '^FAIL' $(FLAT_DIR)/cases/heavy_slice2.txt
	grep -q '^FAIL  SS func setup u_slice2 ' $(FLAT_DIR)/cases/heavy_slice2.txt
	! { $(call flat_run,SS,func,cases/missing_spef,$(FLAT_SLICE_SPEF) $(FLAT_CASES)/none.spef $(FLAT_SLICE_SPEF) $(FLAT_SLICE_SPEF)); }
	cat $(FLAT_DIR)/cases/missing_spef.txt
	grep -q '^FAIL  SS func input $(FLAT_CASES)/none.spef is missing' $(FLAT_DIR)/cases/missing_spef.txt
	$(call flat_reference,SS,shift)
	sed 's/{\*}$$reg_outside \(-m[a-z]* [^ ]*\) $$reg_chain/{*}$$core_outside \1 $$reg_chain/' \
	  constraints/hwc.shift.sdc > $(FLAT_CASES)/chain31_on_core.sdc
	! cmp -s constraints/hwc.shift.sdc $(FLAT_CASES)/chain31_on_core.sdc
	! { export FLAT_SDC=$(FLAT_CASES)/chain31_on_core.sdc; $(call flat_run,SS,shift,cases/chain31_on_core,); }
	grep -E '^FAIL' $(FLAT_DIR)/cases/chain31_on_core.txt
	grep -q '^FAIL  SS shift port hold 2 ports .*scan_in\[31\]' $(FLAT_DIR)/cases/chain31_on_core.txt

own-checks: flat-timing
test-own-checks: test-flat-timing
