source [file dirname [info script]]/setup.tcl
set flow_corners {SS FF}
flow_open_stage 5_clock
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

# The kit's technology LEF has no antenna rules and no diode cell, so there is nothing to repair.
check_antennas

estimate_parasitics -global_routing
flow_report_timing 6_groute
flow_save_stage 6_groute
