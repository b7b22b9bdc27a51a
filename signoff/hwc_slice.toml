include = "signoff/hwc_slice.limits.toml"
design = "designs/hwc_slice.json"

[files]
synth = "build/hwc_slice/synth/hwc_slice.v"
def = "build/hwc_slice/final/hwc_slice.def"
gds = "build/hwc_slice/final/hwc_slice.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hwc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hwc_slice.shift.sdc"]

# PORTS
# The slice's ports face the top's registers. 60% of the period (500 ps) goes to the top's
# side of each crossing, and shift mode gives the outside 60% of its 10 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# BENCH
# The idle and directory runs again with checks bound to the clock-gate cell and the directory SRAM,
# which the design file's bench may not reach.
[[extra_bench]]
top = "hwc_tb"
files = [
  "rtl/lib/hwc_offset_ram.sv",
  "rtl/lib/hwc_reset_sync.sv",
  "rtl/lib/hwc_rob_ram.sv",
  "rtl/lib/hwc_sync.sv",
  "rtl/top/front/hwc_delay_line.sv",
  "rtl/top/front/hwc_unit_table.sv",
  "rtl/top/front/hwc_front.sv",
  "rtl/top/front/hwc_int_dispatch.sv",
  "rtl/top/front/hwc_reg_port.sv",
  "rtl/top/front/hwc_reg_file.sv",
  "rtl/top/front/hwc_reset_tree.sv",
  "rtl/top/delivery/hwc_offset_table.sv",
  "rtl/top/delivery/hwc_fetch_scheduler.sv",
  "rtl/top/delivery/hwc_reorder_tracker.sv",
  "rtl/top/delivery/hwc_reorder_buffer.sv",
  "rtl/top/delivery/hwc_stream_output.sv",
  "rtl/top/delivery/hwc_credit_intake.sv",
  "rtl/top/delivery/hwc_int_arbiter.sv",
  "rtl/top/delivery/hwc_drop_intake.sv",
  "rtl/top/delivery/hwc_delivery.sv",
  "rtl/top/hwc.sv",
  "macros/fakeram_256x128.v",
  "macros/fakeram_256x64.v",
  "tb/hwc_ref_pkg.sv",
  "tb/hwc_tb.sv",
  "tb/hwc_cell_checks.sv"
]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=idle", "+test=directory"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# POWER
# The workload run's stream window gives the activity of full load.
[power]
workload = "test=workload"
from_ns = "stream_window_start_ns"
to_ns = "stream_window_end_ns"
