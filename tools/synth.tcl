# Synthesis with gatesyn: gatesyn tools/synth.tcl, driven by the variables that tools/tools.mk exports

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

source flow/lib/kit.tcl
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# slow corner first, macros last, since the first file sets the units
foreach lib [concat [kit_liberty SS] [kit_macro_liberty]] {
  read_liberty $lib
}
read_lef [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs]

# Scan flops are put in after the floorplan, and clock gates only where the RTL instantiates them.
set_dont_use [concat $kit_dont_use {SDF* ICG*}]

# REGISTERS
# Registers keep their RTL names and values, so equivalence and the sign-off's register checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set rtl_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_RTL)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# RESULTS
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record -flat $out_dir/synth_registers.tsv
write_netlist -flat $out_dir/$top.v
