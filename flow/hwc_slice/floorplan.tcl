source [file dirname [info script]]/setup.tcl

flow_read_libraries
read_verilog $netlist
link_design $level
flow_read_constraints $sdc_func

# SCAN FLOPS
scan_swap scan_en

# OUTLINE
lassign [flow_cell_areas] cell_area macro_area
if {[llength $slice_outline] == 2} {
  lassign $slice_outline die_width die_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [expr {sqrt($core_area / $slice_aspect)}]
  set die_width [expr {ceil(($core_area / $core_height + 2 * $core_margin) / 0.432) * 0.432}]
  set die_height [expr {ceil(($core_height + 2 * $core_margin) / 0.54) * 0.54}]
}
puts [format "outline %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2" $die_width $die_height $cell_area $macro_area]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# DIRECTORY SRAMS
# Bank 0 at the west edge, bank 1 at the east edge, the tracker between them. Macro rows are
# snapped to 2.16 um so that their M4 pins fall on the M4 tracks. Columns stand 0.216 um past a
# multiple of 0.432 um (the site width and the M5 pitch both divide it), where bank 0's west pins
# met the tracks when they routed clean; snapped to the site alone, bank 1's inner pins did not.
set ram_width 8.36
set ram_height 33.6
set pair_width [expr {2 * $ram_width}]
set stack_height [expr {2 * $ram_height + $pair_gap}]
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_middle [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2}]
set stack_bottom [flow_snap [expr {$core_middle - $stack_height / 2}] 2.16]
set stack_top [expr {$stack_bottom + $ram_height + $pair_gap}]
set bank_x [list [expr {[flow_snap [expr {$core_left + $edge_channel - 0.216}] 0.432] + 0.216}] \
                 [expr {[flow_snap [expr {$core_right - $edge_channel - $pair_width - 0.216}] 0.432] + 0.216}]]
set stack_top [flow_snap $stack_top 2.16]
foreach pattern $bank_patterns x $bank_x {
  set rams [flow_find_macros fakeregfile_128x64 $pattern]
  if {[llength $rams] != 4} {
    error "[llength $rams] directory SRAMs match $pattern, 4 expected"
  }
  flow_place_pair [lindex $rams 0] [lindex $rams 1] $x $stack_bottom
  flow_place_pair [lindex $rams 2] [lindex $rams 3] $x $stack_top
}
foreach ram [flow_find_macros fakeregfile_128x64] {
  $ram setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Front-end operations and results on the south edge, each bank's bits on its own half; internal
# operations and messages on the north edge likewise; clock, reset and test in the middle of the
# south edge, below the top's port registers and test pins.
set middle [expr {$die_width / 2}]
set west_end [expr {$middle - 12}]
set east_start [expr {$middle + 12}]
set front [list fe_op_* fe_result_*]
set internal [list int_op_* int_result_* alloc_done_* drop_*]
for {set bank 0} {$bank < 2} {incr bank} {
  set span [expr {$bank == 0 ? "4-$west_end" : "$east_start-[expr {$die_width - 4}]"}]
  set_io_pin_constraint -pin_names [flow_bank_pins $front $bank 2] -region bottom:$span
  set_io_pin_constraint -pin_names [flow_bank_pins $internal $bank 2] -region top:$span
}
set_io_pin_constraint -pin_names [flow_port_pins {clk_core rst_core_n scan_en test_mode scan_in scan_out}] \
  -region bottom:$west_end-$east_start
set_io_pin_constraint -pin_names [flow_port_pins {init_done}] -region top:$west_end-$east_start
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4 \
  -min_distance 2 -min_distance_in_tracks


puts [format "utilization %.1f%%" [expr {100 * [flow_utilization]}]]
flow_save_stage 2_floorplan
