source [file dirname [info script]]/setup.tcl
set flow_corners {SS FF}
flow_open_stage 6_groute
set_routing_layers -signal $min_layer-$max_layer -clock $trunk_min_layer-$max_layer
set ::clock_tree_built 1
flow_read_constraints $sdc_func
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set blockages [flow_pin_access_blockages $kit_macros]
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build_dir/reports/7_route.drc.rpt
flow_remove_blockages $blockages
set violations [flow_count_violations $build_dir/reports/7_route.drc.rpt]
puts "router violations $violations"

# FILL
filler_placement $kit_fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
flow_save_stage 7_route

# ROUTED TIMING
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/7_route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/7_route.spef
}
flow_report_timing 7_route
set handle [open $build_dir/reports/7_route.summary a]
puts $handle "router_violations $violations"
close $handle
