source [file dirname [info script]]/setup.tcl
set flow_corners {SS FF}
flow_open_stage 4_place

set sram_clocks [flow_detach_sram_clocks]

# CLOCK TREE
# The platform's clock wire estimate is far above M5's, where the tree runs. The top balances
# its own registers against this tree's insertion delay, so the largest buffers are allowed to
# keep it short.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable {*}[flow_hook_options hook_clock_tree_options]
flow_attach_sram_clocks $sram_clocks
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
flow_read_constraints $sdc_func
set_propagated_clock [all_clocks]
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
