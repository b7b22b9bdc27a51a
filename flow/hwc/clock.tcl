source [file dirname [info script]]/setup.tcl
set flow_corners {SS FF}
flow_open_stage 4_place

proc flow_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# SLICE CLOCK PINS
# Each slice adds a tree of about 250 ps behind its clock pin. Balanced as sinks of the top's
# tree, the slices' pins made that tree wait on a trunk across the die. They leave the clock net
# while the tree is built for the top's own registers, and then hang on that tree where it
# arrives early enough for their own trees to end with the top's registers.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "hwc_slice"} {
    lappend slice_pins $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
# The platform's clock wire estimate is far above M5's, where the tree runs. The SRAMs stay on
# their gated clocks as sinks of the tree. Taken off it and hung on a buffer each, the reorder
# buffer's SRAMs shared one 500 um net from a single buffer east of them and came 110 ps after
# the registers that write them at the fast corner, against their 50 ps hold, so write data took
# chains of hold buffers that then missed setup (-12.6 to -28.0 ps after the ECO stage).
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable {*}[flow_hook_options hook_clock_tree_options]

# SLICE CLOCK SPINE
# From a buffer beside the clock pin, west and east along the middle of the strip, with a
# repeater every spine_pitch and one under each slice's clock pin, which drives that pin alone.
set root_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set spine_y [ord::microns_to_dbu [expr {$slice_y / 2}]]
set pitch [ord::microns_to_dbu $spine_pitch]
set root [flow_clock_buffer $spine_buffer slice_spine_root $root_x $spine_y $clock_net]
set repeaters 0
foreach side {-1 1} {
  set pins {}
  foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    if {($x - $root_x) * $side > 0} {
      lappend pins [list [expr {abs($x - $root_x)}] $iterm]
    }
  }
  set previous [[$root findITerm Y] getNet]
  set reach 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry distance iterm
    while {$distance - $reach > $pitch} {
      set reach [expr {$reach + $pitch}]
      set repeater [flow_clock_buffer $spine_buffer "slice_spine_$repeaters" [expr {$root_x + $side * $reach}] $spine_y $previous]
      set previous [[$repeater findITerm Y] getNet]
      incr repeaters
    }
    set reach $distance
    set tap [flow_clock_buffer $tap_buffer "slice_clock_[[$iterm getInst] getName]" [expr {$root_x + $side * $reach}] $spine_y $previous]
    $iterm connect [[$tap findITerm Y] getNet]
  }
}

# The clock pin is off the middle, so the spine reached the nearest slice 154 ps before the
# farthest. Each nearer slice's tap gets delay buffers ahead of it until its pin comes within
# tap_balance of the latest, so that the four copies are clocked alike.
estimate_parasitics -placement
set slice_clock_pins [lmap iterm $slice_pins {get_pins [[$iterm getInst] getName]/clk_core}]
set latest 0.0
foreach pin $slice_clock_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set tap_delays 0
foreach iterm $slice_pins pin $slice_clock_pins {
  set tap [[[$iterm getNet] getFirstOutput] getInst]
  set count 0
  while {[get_property $pin arrival_max_rise] < $latest - $tap_balance && $count < 20} {
    set tap_input [$tap findITerm A]
    lassign [[$tap findITerm Y] getAvgXY] found x y
    set delay [flow_clock_buffer $delay_buffer "[$tap getName]_delay_$count" $x $y [$tap_input getNet]]
    $tap_input disconnect
    $tap_input connect [[$delay findITerm Y] getNet]
    incr count
    incr tap_delays
    estimate_parasitics -placement
  }
}
puts [format "slice clock taps: %d delay buffers, pins within %.1f ps of %.1f ps" $tap_delays $tap_balance $latest]

# The spine is far shorter than the top's tree, so a chain of delay buffers at its root brings
# the slices' pins to the top registers' mean arrival less the slices' own trees.
estimate_parasitics -placement
set top_clock_pins {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni [concat hwc_slice $kit_macros]} {
    lappend top_clock_pins $pin
  }
}
set top_mean [flow_mean_arrival $top_clock_pins]
set target [expr {$top_mean - $slice_clock_latency}]
set delays 0
while {[flow_mean_arrival $slice_clock_pins] < $target && $delays < 40} {
  set delay [flow_clock_buffer $delay_buffer "slice_spine_delay_$delays" $root_x $spine_y $clock_net]
  set root_input [$root findITerm A]
  $root_input disconnect
  $root_input connect [[$delay findITerm Y] getNet]
  set root $delay
  incr delays
  estimate_parasitics -placement
}
puts [format "slice clock spine: %d repeaters, %d delay buffers, slice pins at %.1f ps for an aim of %.1f ps (top registers' mean %.1f ps)" \
  $repeaters $delays [flow_mean_arrival $slice_clock_pins] $target $top_mean]
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
flow_read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/5_clock.skew.rpt
flow_report_timing 5_clock
flow_save_stage 5_clock
