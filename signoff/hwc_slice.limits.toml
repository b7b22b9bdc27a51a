# Directory slice, hardened once and placed four times in the top
kind = "block"
kit = "asap7"
cells = 140000                    # ceiling: twice the slice estimate of 70,000

[limits]
ir_drop_pct = 1.0                 # slice's share of the 3% per rail; the top holds the other 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw.fakeregfile_128x64 = 2.0 # estimate per directory SRAM
