source [file dirname [info script]]/setup.tcl
set flow_corners {SS FF}
flow_open_stage 5_clock
set_routing_layers -signal $min_layer-$max_layer -clock $trunk_min_layer-$max_layer
set ::clock_tree_built 1
flow_read_constraints $sdc_func
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# M2 gives tracks to the followpin rails and to the cells' pin access, M3 to the vias down to
# it, so both keep less of their capacity than the layers above.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_layer 0.15
global_route -congestion_report_file $build_dir/reports/6_groute.congestion.rpt -allow_congestion

# CLOCK BALANCE ON ROUTES
# The placement's estimate reads the trunk's long wires otherwise than their routes do, so the
# trunk sinks are balanced again on the routes' parasitics. New delay buffers are legalized and
# routed before each reading.
source [file dirname [info script]]/clock_balance.tcl
proc flow_estimate_routes {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
set moved [flow_balance_trunk 3 flow_estimate_routes]
global_route -end_incremental -allow_congestion
puts "clock balance on routes: $moved delay buffers added or taken out"

# The kit's technology LEF has no antenna rules and no diode cell, so there is nothing to repair.
check_antennas

estimate_parasitics -global_routing
flow_report_timing 6_groute
flow_save_stage 6_groute
