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
# Derived from the slice's abstract and the reorder buffer's SRAM, from south to north: the
# strip, the slice row and the band. The row holds four slices and three channels of at most
# the specification's 12 um, snapped down to the 0.432 um grid that the slices stand on. The
# band keeps the reorder buffer's SRAMs with rob_clearance of halo and rows above and below
# them under the B0 cut, which removes b0_cut of the A0 height. The die is die_aspect times as
# wide as tall. The B0 outline takes north_cut of the A0 height from the band: 0 for A0, and
# FLOW_NORTH_CUT where the build sets it.
set core_margin 1.08
set macro_halo 2.16
set strip_height 16.0
set channel_limit 12.0
set slice_grid 0.432
set row_grid 2.16
set b0_cut 0.12
set north_cut [expr {[info exists ::env(FLOW_NORTH_CUT)] ? $::env(FLOW_NORTH_CUT) : 0.0}]
set die_aspect 3.0
lassign [flow_lef_size $slice_views/hwc_slice.lef hwc_slice] slice_width slice_height
lassign [flow_lef_size $kit_dir/lef/fakeram_256x128.lef fakeram_256x128] rob_width rob_height
set rob_clearance [expr {$macro_halo + 4 * $kit_row_height}]

set slice_channel [flow_snap $channel_limit $slice_grid]
set row_width [expr {4 * $slice_width + 3 * $slice_channel}]
set slice_y [expr {ceil($strip_height / $row_grid - 1e-6) * $row_grid}]
set band_bottom [expr {$slice_y + $slice_height}]
set rob_y [expr {ceil(($band_bottom + $rob_clearance) / $row_grid - 1e-6) * $row_grid}]
set b0_height [expr {$rob_y + $rob_height + $rob_clearance + $core_margin}]
set die_height [expr {ceil($b0_height / (1.0 - $b0_cut) / $row_grid - 1e-6) * $row_grid}]
set die_width [expr {ceil(max($die_aspect * $die_height, $row_width + 2 * $core_margin) / $slice_grid - 1e-6) * $slice_grid}]

# B0 keeps A0's die and its west, east and south pins, so it reads them from A0's placed DEF,
# named by FLOW_PIN_REFERENCE. Its slices are lower than A0's, and a die derived from them would
# be too, so the die comes from there and the slice row stands in it where A0's does.
set pin_reference [expr {[info exists ::env(FLOW_PIN_REFERENCE)] ? $::env(FLOW_PIN_REFERENCE) : ""}]
if {$pin_reference ne ""} {
  set handle [open $pin_reference r]
  set reference_head [read $handle 4000]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $reference_head -> reference_units] ||
      ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $reference_head -> reference_width reference_height]} {
    error "no units or die read from $pin_reference"
  }
  set die_width [expr {$reference_width / double($reference_units)}]
  set die_height [expr {$reference_height / double($reference_units)}]
}

# BAND
# Reorder buffer: four back-to-back pairs on the band's south side, east of the AXI port
# registers and reorder tracker. Offset table under the reg_* pins, east of the middle.
set rob_west 120.0
set rob_pair_channel 10.8
set offset_table_x [expr {$die_width / 2 + 30.0}]
set offset_table_clearance 10.8

# The east guide spans the stream pins and reach beyond them, and holds about four times the
# output queue's cell area.
set east_guide_width 60.0
set east_guide_reach 20.0

# PINS
# West and east pins lie in the band, side_pin_margin above its bottom and below the B0 cut,
# so that B0 keeps them where A0 has them.
set side_pin_margin 10.8
set side_pins_low [expr {$band_bottom + $side_pin_margin}]
set side_pins_high [expr {(1.0 - $b0_cut) * $die_height - $side_pin_margin}]
set front_pins_span 200.0
set register_pins_span [list [expr {$die_width / 2 - 30.0}] [expr {$die_width / 2 + 170.0}]]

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
# The routed slice's view gives 232 to 272 ps from its clock pin to its registers at the slow
# corner (max_clock_tree_path).
set slice_clock_latency 250.0
set spine_pitch 100.0
set spine_buffer BUFx24_ASAP7_75t_L
set trunk_pitch 100.0
set trunk_min_layer M6
set clock_estimate_layer M6
set trunk_buffer BUFx24_ASAP7_75t_L
set tap_radius 30.0
set tap_buffer BUFx16f_ASAP7_75t_L
set small_gate_loads 40
set small_gate_span 150.0
# Sign-off limits the clock's slew at the registers to 60 ps at TT, where slews are about 0.84 of
# those at SS, so the ECO stage sizes up the clock buffers that give more than this at SS, and
# splits those still over it once sized.
set clock_slew_limit 66.0
set data_slew_limit 310.0
# A small gate drives one buffer, so it needs no great drive, and the enables of the stream's pin
# gates and the port gates come straight from pins: ICGx5 asks 46 ps of setup of its enable at
# SS, where ICGx8DC asks 86 (the kit's tables, at the slews met here).
set small_gate_cell ICGx5_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 25.0
set tap_balance 10.0
set clock_max_skew 30
# The SRAMs hold their inputs 50 ps past the clock at every corner, longer than a register and
# a mux take at FF, so they are clocked this much ahead of their registers at SS.
set sram_clock_advance 80.0
# Sign-off read the fast corner's hold 7.5 ps below the flow's extracted reading at the last
# ECO (-6.1 against +1.4 ps), so the top repairs hold with that much in hand.
set hold_margin 8
set hold_cells {HB*xp67_ASAP7_75t_L}
set port_buffer BUFx6f_ASAP7_75t_L
