# Host-memory-buffer write coalescer, block top, B0 outline (north strip of 12% given up)
kind = "block"
kit = "asap7"
cells = 60000                     # ceiling: twice the top's own estimate of 30,000

[limits]
ir_drop_pct = 2.0                 # top's share of the 3% per rail; the slice holds the other 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 3.333                 # 300 MHz register port, asynchronous to clk_core
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

# PORT BUDGETS
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.330]           # west, link controller adjacent
output_ns = [0.0, 0.330]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.375]           # south, command front end
output_ns = [0.0, 0.375]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.455]           # east, NAND channel sequencers across the die
output_ns = [0.0, 0.455]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.650]           # north, register port on clk_reg
output_ns = [0.0, 1.650]

[power]
macro_mw.fakeram_256x128 = 5.0    # estimate per reorder-buffer SRAM

[[goal]]
figure = "bench_stream_gbps"      # sustained stream bandwidth of the workload run
min = 16.0

[[goal]]
figure = "bench_dir_ops_per_cycle" # directory operations accepted per cycle, both request ports on one slice
min = 2.0

# OUTLINE
# B0: the A0 width, with 12% of the A0 height of 241.92 um given up along the north edge
[[goal]]
figure = "die_area_um2"
max = 154506.76                  # 725.76 x 212.8896 um

[[goal]]
figure = "die_width_um"
min = 725.7
max = 725.8

[[goal]]
figure = "die_height_um"
max = 212.8896
