# Commands of the installed tools. The Makefile names only these variables.

# SYNTHESIS
# Reads SYNTH_TOP, SYNTH_RTL, SYNTH_BLACKBOXES, SYNTH_SDC, SYNTH_OUT_DIR, SYNTH_EFFORT and NUM_THREADS
SYNTH = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium

# PLACE AND ROUTE
# $(call pnr,SCRIPT,LOG) runs one layout script in a fresh session
PNR_BIN = laypnr
pnr = $(PNR_BIN) -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(2) $(1)
# Commands that the router has beyond OpenROAD's, sourced by the layout scripts where present
export PNR_HOOKS = $(CURDIR)/tools/pnr_hooks.tcl

# Pictures come from OpenROAD, which reads the router's DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# SIMULATION
SIM = poppy sim

# EQUIVALENCE
EQUIV = eqcheck
