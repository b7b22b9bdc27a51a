# Testbench runs of the design file's bench, in Verilator and in poppy.
# make -f tools/sim.mk bench-verilator [RUN=races]    make -f tools/sim.mk bench-poppy [RUN=races] [SEED=2]
# DESIGN=designs/hwc_slice.json runs a level's own file; its RTL and bench lists are taken as written.

DESIGN ?= design.json
PERIOD_NS ?= 0.833
SEED ?= 1
BENCH_THREADS ?= 4
BENCH_OUT ?= build/tb
BENCH_CELLS ?= tests/unit/cells.sv
BENCH_MACROS ?= macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v

PYTHON ?= python3
DESIGN_READ = $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); b = d["bench"]; print(" ".join($(1)))'

BENCH_SOURCES := $(shell $(call DESIGN_READ,d["files"] + [m for m in "$(BENCH_MACROS) $(BENCH_CELLS)".split()] + b["files"]))
BENCH_INC := $(addprefix -I,$(shell $(call DESIGN_READ,b.get("inc", []))))
BENCH_TOP := $(shell $(call DESIGN_READ,[b["top"]]))
# each run as NAME=PLUSARGS, with commas for the spaces of its plusargs
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; b = json.load(open("$(DESIGN)"))["bench"]; print(" ".join(p.split()[0].split("=")[-1] + "=" + ",".join(p.split()) for p in b["plusargs"]))')
RUN ?= $(foreach run,$(BENCH_RUNS),$(firstword $(subst =, ,$(run))))

VERILATOR_DIR := $(BENCH_OUT)/verilator
POPPY_DIR := $(BENCH_OUT)/poppy

.PHONY: bench-verilator bench-poppy bench-build

# VERILATOR
$(VERILATOR_DIR)/$(BENCH_TOP): $(BENCH_SOURCES) $(wildcard $(patsubst -I%,%/*.svh,$(BENCH_INC)))
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  $(BENCH_INC) --top-module $(BENCH_TOP) -Mdir $(VERILATOR_DIR)/obj -o ../$(BENCH_TOP) \
	  $(BENCH_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 || { tail -30 $(VERILATOR_DIR)/build.log; exit 1; }

bench-build: $(VERILATOR_DIR)/$(BENCH_TOP)

bench-verilator: $(VERILATOR_DIR)/$(BENCH_TOP)
	@status=0; \
	for name in $(RUN); do \
	  args=$$(echo "$(BENCH_RUNS)" | tr ' ' '\n' | sed -n "s/^$$name=//p" | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_DIR)/$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $(VERILATOR_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(VERILATOR_DIR)/$$name.log | tail -1); \
	  printf '%-10s %-12s %6.2f s  %s\n' $$name "$$last" $$(echo "$$end - $$start" | bc) \
	    "$$(grep '^FIGURE' $(VERILATOR_DIR)/$$name.log | grep -v cycles | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# POPPY
$(POPPY_DIR)/files.f: $(BENCH_SOURCES) $(DESIGN)
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@

bench-poppy: $(POPPY_DIR)/files.f
	@status=0; \
	for name in $(RUN); do \
	  args=$$(echo "$(BENCH_RUNS)" | tr ' ' '\n' | sed -n "s/^$$name=//p" | tr ',' ' '); \
	  poppy sim -f $(POPPY_DIR)/files.f $(BENCH_INC) --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SEED) \
	    --threads $(BENCH_THREADS) $$args +period_ns=$(PERIOD_NS) > $(POPPY_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $(POPPY_DIR)/$$name.log | tail -1); \
	  printf '%-10s %-12s exit %s\n' $$name "$$last" $$code; \
	  [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] || status=1; \
	done; exit $$status
