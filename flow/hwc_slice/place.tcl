source [file dirname [info script]]/setup.tcl
flow_open_stage 3_pdn

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by place, once the flops have their first places
set chain_lengths [scan_stitch $scan_chains scan_in scan_out $scan_max_length $sync_first_stage]
set handle [open $build_dir/reports/scan_chains.txt w]
foreach {chain length} $chain_lengths {
  puts $handle "chain $chain length $length"
}
close $handle

# PORT BUFFERS
# Every port meets a buffer of its own, so that the slice's pins see one known load and drive,
# whatever the top joins to them. Both directions are named, so that ports whose outside the
# constraints give get a buffer too.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
puts [format "utilization %.1f%%" [expr {100 * [flow_utilization]}]]
flow_report_timing 4_place
flow_save_stage 4_place
