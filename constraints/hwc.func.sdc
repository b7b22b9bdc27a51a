# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_reg -period 3333 [get_ports clk_reg]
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
# Functional mode holds both test inputs low: flops take their functional data, the clock
# gates follow their enables and the reset synchronizers drive the resets. The flow frees
# scan_en again, so that shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# CLOCK CROSSINGS
# The register port crosses between the asynchronous clocks by synchronizers, with address and
# data qualified by the synchronized request or acknowledge. Each crossing keeps a bound of one
# clk_core period, clock latency aside, and has no hold check between unrelated edges.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# DRIVERS AND LOADS
# Neighbours' port registers lie up to about 50 um away: a register input of about 0.6 fF
# behind 50 um of wire at 0.17 fF/um gives 10 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# AXI4 READ MASTER, WEST
# The link controller is adjacent.
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_out [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_input_delay {*}$core_outside -max 330 $axi_in
set_input_delay {*}$core_outside -min 0 $axi_in
set_output_delay {*}$core_outside -max 330 $axi_out
set_output_delay {*}$core_outside -min 0 $axi_out

# FRONT END, SOUTH
set front_in [get_ports {fe_alloc_valid fe_alloc_data* fe_lookup_valid fe_lookup_data*}]
set front_out [get_ports {fe_alloc_ready fe_alloc_result_* fe_lookup_ready fe_lookup_result_*}]
set_input_delay {*}$core_outside -max 375 $front_in
set_input_delay {*}$core_outside -min 0 $front_in
set_output_delay {*}$core_outside -max 375 $front_out
set_output_delay {*}$core_outside -min 0 $front_out

# STREAM AND CREDITS, EAST
# The NAND channel sequencers sit across the die.
set stream_in [get_ports {seq_tready seq_credit_valid seq_credit_slot*}]
set stream_out [get_ports {seq_tvalid seq_tdata* seq_tuser* seq_tlast seq_credit_ready}]
set_input_delay {*}$core_outside -max 455 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 455 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

# REGISTER PORT, NORTH
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 1650 $register_in
set_input_delay {*}$reg_outside -min 0 $register_in
set_output_delay {*}$reg_outside -max 1650 $register_out
set_output_delay {*}$reg_outside -min 0 $register_out

# RESETS
# Each reset is asserted asynchronously and released through its own synchronizer, whose clear
# pins the pin drives. The core synchronizer's output reaches only the reset tree's copy
# registers, which take the assertion like a synchronizer stage at the first or second edge, and
# every other register and every port takes its reset from those copies. The bound of one period
# of the pin's clock keeps a copy's settling time, and an assertion at any time makes a hold
# check meaningless.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 3333 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# TEST PORTS
# The chip's test controller gets half the period outside. Chain 31 holds the clk_reg flops,
# so its ports count on clk_reg.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_chain_in "scan_in\[$chain\]"
  lappend core_chain_out "scan_out\[$chain\]"
}
set test_in [get_ports [concat scan_en test_mode $core_chain_in]]
set core_chain_out [get_ports $core_chain_out]
set reg_chain_in [get_ports {scan_in[31]}]
set reg_chain_out [get_ports {scan_out[31]}]
set_input_delay {*}$core_outside -max 416 $test_in
set_input_delay {*}$core_outside -min 0 $test_in
set_output_delay {*}$core_outside -max 416 $core_chain_out
set_output_delay {*}$core_outside -min 0 $core_chain_out
set_input_delay {*}$reg_outside -max 1666 $reg_chain_in
set_input_delay {*}$reg_outside -min 0 $reg_chain_in
set_output_delay {*}$reg_outside -max 1666 $reg_chain_out
set_output_delay {*}$reg_outside -min 0 $reg_chain_out
