# HAND-OFF CONSTRAINTS
# The project's constraints take each port budget's clock reference from the sign-off command's
# helper at run time. The hand-off copy is written back from a session with the routed layout
# and its parasitics loaded at SS, so that the references stand resolved and the file reads on
# its own.
source flow/$::env(SDC_LEVEL)/setup.tcl
set mode $::env(SDC_MODE)
set flow_corners {SS}
flow_read_libraries $extra_lefs $extra_libs
read_db $build_dir/8_eco.odb
read_spef $build_dir/8_eco.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $build_dir/handoff_sdc
write_sdc -no_timestamp $build_dir/handoff_sdc/$level.$mode.sdc
