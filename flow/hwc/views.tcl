source [file dirname [info script]]/setup.tcl

# Each corner's view is written in a session of its own, since with both corners loaded the
# fast view takes the slow clock-to-output.
set views_corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "SS"}]
set flow_corners [list $views_corner]
set views_dir $build_dir/views
file mkdir $views_dir

flow_read_libraries $extra_lefs $extra_libs
read_db $build_dir/8_eco.odb

# TIMING VIEW
# From the functional constraints without their driving cells, which the model would otherwise
# count into every arc, and with the built tree's latency.
set source [open $sdc_func r]
set text [read $source]
close $source
set views_sdc $views_dir/$level.views.sdc
set target [open $views_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $target
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/8_eco.spef
set view_name [dict get $flow_view_names $views_corner]
write_timing_model -library_name ${level}_$view_name $views_dir/${level}_$view_name.lib

# ABSTRACT AND NETLIST
if {$views_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  write_verilog $views_dir/$level.v
}
