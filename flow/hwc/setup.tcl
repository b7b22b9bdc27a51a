set level hwc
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

# SLICE VIEWS
# The slice's abstract, and its timing views of the slow and fast corners after its clock tree
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/hwc_slice/views"}]
set extra_lefs [list $slice_views/hwc_slice.lef]
set extra_libs [list $slice_views/hwc_slice_%s.lib]

# OUTLINE
# From south to north: the strip of front-end logic, the slice row, the band. The B0 outline
# takes north_cut of the A0 height from the band.
set die_width 780.0
set die_height 260.0
set north_cut 0.0
set strip_height 16.0
set slice_channel 12.0
set core_margin 1.08

# BAND
# Reorder buffer: four back-to-back pairs on the band's south side, east of the AXI port
# registers and reorder tracker. Offset table under the reg_* pins.
set rob_west 120.0
set rob_pair_channel 10.8
set offset_table_x 420.0
set macro_halo 2.16

# The east guide spans the stream pins and reach beyond them, and holds about four times the
# output queue's cell area.
set east_guide_width 60.0
set east_guide_reach 20.0

# PINS
# West and east pins lie between 150 and 225 um from the south edge, clear of the B0 cut.
set side_pins_low 150.0
set side_pins_high 225.0
set front_pins_span 200.0
set register_pins_span {360 560}

# ROUTING
# Over the slices the top routes north to south on M7 only.
set min_layer M2
set max_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# SCAN
# The slices' chains take scan_in[23:0]; the top's own eight follow, split by clock.
set scan_chains {{clk_core 24 7} {clk_reg 31 1}}
set scan_max_length 2000
set sync_first_stage *stage1*

# PLACEMENT
set place_density 0.60

# CLOCK TREE
set clock_max_skew 30
set hold_margin 2
