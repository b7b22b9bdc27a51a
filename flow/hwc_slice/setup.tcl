set level hwc_slice
set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/scan.tcl

if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
} else {
  set build_dir build/$level
}
set netlist $build_dir/synth/$level.v
set sdc_func constraints/$level.func.sdc
set extra_lefs {}
set extra_libs {}

# OUTLINE
# Cells and SRAMs of the scan netlist over the core make target_utilization, in the plan's
# 182 x 122 um proportion. The frozen RTL gave 6731.5 um2 of cells and 2247.2 um2 of SRAM, so
# 151.632 x 102.600 um, which slice_outline now holds: later netlists no longer move it.
set target_utilization 0.60
set slice_aspect [expr {182.0 / 122.0}]
set slice_outline {151.632 102.600}
# The B0 slice takes a lower outline of its own from FLOW_SLICE_OUTLINE (width and height in um).
if {[info exists ::env(FLOW_SLICE_OUTLINE)]} {
  set slice_outline $::env(FLOW_SLICE_OUTLINE)
}
set core_margin 1.08

# DIRECTORY SRAMS
# Each bank's four SRAMs stand as two back-to-back pairs, one above the other. edge_channel is
# the rows between the slice edge and the outward pins, room for the hold buffers of those pins.
set bank_patterns {{bank[^a-z0-9]*0([^0-9]|$)} {bank[^a-z0-9]*1([^0-9]|$)}}
set edge_channel 10.8
set pair_gap 4.32
set macro_halo 2.16

# ROUTING
set min_layer M2
set max_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# SCAN
set scan_chains {{clk_core 0 6}}
set scan_max_length 2000
set sync_first_stage *stage1*

# PLACEMENT
set place_density 0.70

# CLOCK TREE
# Hold inside the slice read 4 to 6 ps worse in flat timing than alone, so the slice keeps that margin.
set clock_max_skew 30
set hold_margin 6
