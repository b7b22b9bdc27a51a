source [file dirname [info script]]/setup.tcl

# The placed stage serves the top until the slice is routed.
set views_stage 4_place
set views_dir $build_dir/views
file mkdir $views_dir

flow_read_libraries
read_db $build_dir/$views_stage.odb

# TIMING VIEW
# Written from the constraints without their driving cells, which the timing model would
# otherwise count into every arc.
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
source $kit_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow $views_dir/${level}_slow.lib

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
