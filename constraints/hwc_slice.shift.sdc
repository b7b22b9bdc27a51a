# CLOCKS
# Scan shift at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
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
# Shift mode: every scan flop takes its scan input, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# Same neighbours as in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# As in functional mode, the top takes 60% of the period: 0.6 x 10000 = 6000 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set slice_share 6000

# SCAN CHAINS
set_input_delay {*}$outside -max $slice_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $slice_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set other_in [get_ports {fe_op_* int_op_* rst_core_n}]
set other_out [get_ports {fe_result_* int_result_* alloc_done_* drop_* init_done}]
set_input_delay {*}$outside -max $slice_share $other_in
set_input_delay {*}$outside -min 0 $other_in
set_output_delay {*}$outside -max $slice_share $other_out
set_output_delay {*}$outside -min 0 $other_out
