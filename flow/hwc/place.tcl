source [file dirname [info script]]/setup.tcl
flow_open_stage 3_pdn

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The top's own flops, stitched by place once they have their first places
set chain_lengths [scan_stitch $scan_chains scan_in scan_out $scan_max_length $sync_first_stage]
set handle [open $build_dir/reports/scan_chains.txt w]
foreach {chain length} $chain_lengths {
  puts $handle "chain $chain length $length"
}
close $handle

# Each chain's pins move under its ends, so that no chain end travels along the south edge. B0
# keeps them where A0 placed them.
if {$pin_reference eq ""} {
  set block [ord::get_db_block]
  foreach {chain length} $chain_lengths {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set net [[$block findBTerm $port] getNet]
      foreach iterm [$net getITerms] {
        flow_south_pin $port [flow_iterm_x $iterm] $pin_layer_vertical
        break
      }
    }
  }
}

# PORT BUFFERS
# Both directions are named, so that ports whose outside the constraints give get a buffer too.
buffer_ports -inputs -outputs

# REPAIR
# The constraints hold test_mode at 0, which hides from the repair the slew of the net that
# reaches every clock gate's test enable, so it is freed for the design repair.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
puts [format "utilization %.1f%%" [expr {100 * [flow_utilization]}]]
flow_report_timing 4_place
flow_save_stage 4_place
