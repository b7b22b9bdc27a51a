# CLOCKS
# Scan shift runs both clocks at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reorder-buffer and offset-table SRAMs have a typical view only, so they carry 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# MODE
# Shift mode: every scan flop takes its scan input, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# CLOCK CROSSINGS
# Each chain stays in one clock, and the clocks stay asynchronous in shift. The register port's
# crossings keep a bound of one shift period, clock latency aside, and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# DRIVERS AND LOADS
# Same neighbours as in functional mode
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port gets half the shift period outside.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]
set shift_share 5000

# SCAN CHAINS
# Chain 31 holds the clk_reg flops, so its ports count on clk_reg, as in functional mode.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set core_chain_in [get_ports $core_chain_in]
set core_chain_out [get_ports $core_chain_out]
set reg_chain_in [get_ports {scan_in[31]}]
set reg_chain_out [get_ports {scan_out[31]}]
set_input_delay {*}$core_outside -max $shift_share $core_chain_in
set_input_delay {*}$core_outside -min 0 $core_chain_in
set_output_delay {*}$core_outside -max $shift_share $core_chain_out
set_output_delay {*}$core_outside -min 0 $core_chain_out
set_input_delay {*}$reg_outside -max $shift_share $reg_chain_in
set_input_delay {*}$reg_outside -min 0 $reg_chain_in
set_output_delay {*}$reg_outside -max $shift_share $reg_chain_out
set_output_delay {*}$reg_outside -min 0 $reg_chain_out

# FUNCTIONAL PORTS ON CLK_CORE
set core_in [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast fe_alloc_valid fe_alloc_data* fe_lookup_valid fe_lookup_data* seq_tready seq_credit_valid seq_credit_slot*}]
set core_out [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready fe_alloc_ready fe_alloc_result_* fe_lookup_ready fe_lookup_result_* seq_tvalid seq_tdata* seq_tuser* seq_tlast seq_credit_ready}]
set_input_delay {*}$core_outside -max $shift_share $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $shift_share $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# REGISTER PORT ON CLK_REG
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max $shift_share $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set_output_delay {*}$reg_outside -max $shift_share $register_out
set_output_delay {*}$reg_outside -min 0 $register_out

# RESETS
# Each pin reaches its synchronizer's clear pins, and the core synchronizer's output only the
# reset tree's copy registers, as in functional mode. The paths are bounded by one shift period.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
