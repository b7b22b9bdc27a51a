# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The directory SRAMs have a typical view only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Functional mode holds both test inputs low: flops take their functional data and the clock
# gates follow their enables. The flow frees scan_en again, so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# The top's port registers sit beside the slice edge: a register input of about 0.6 fF behind
# some 20 um of wire at 0.17 fF/um gives 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The top gets 60% of each crossing, so the slice keeps 0.4 x 833 = 333 ps for its own side
# and its ports carry input and output delays of 0.6 x 833 = 500 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set slice_share 500

# FRONT-END OPERATIONS, SOUTH EDGE
set front_in [get_ports {fe_op_valid* fe_op_lookup* fe_op_set* fe_op_tag* fe_op_context*}]
set front_out [get_ports {fe_result_valid* fe_result_status* fe_result_way*}]
set_input_delay {*}$outside -max $slice_share $front_in
set_input_delay {*}$outside -min 0 $front_in
set_output_delay {*}$outside -max $slice_share $front_out
set_output_delay {*}$outside -min 0 $front_out

# INTERNAL OPERATIONS AND MESSAGES, NORTH EDGE
set internal_in [get_ports {int_op_valid* int_op_kind* int_op_set* int_op_way*}]
set internal_out [get_ports {int_result_* alloc_done_* drop_* init_done}]
set_input_delay {*}$outside -max $slice_share $internal_in
set_input_delay {*}$outside -min 0 $internal_in
set_output_delay {*}$outside -max $slice_share $internal_out
set_output_delay {*}$outside -min 0 $internal_out

# RESET
# The reset arrives released by the top's synchronizer, so it is timed like data.
set_input_delay {*}$outside -max $slice_share [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# TEST PORTS
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $slice_share $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $slice_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
