include = "signoff/hwc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hwc/synth/hwc.v"
def = "build/hwc/final/hwc.def"
gds = "build/hwc/final/hwc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hwc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hwc.shift.sdc"]

# PORTS
# Scan ports in functional mode get half a period; the clk_reg chain's pair is on clk_reg.
[[timing.port]]
name = "scan_in[31]"
modes = ["func"]
input_ns = [0.0, 1.666]

[[timing.port]]
name = "scan_out[31]"
modes = ["func"]
output_ns = [0.0, 1.666]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "hwc_slice"
lef = "build/hwc_slice/views/hwc_slice.lef"
gds = "build/hwc_slice/final/hwc_slice.gds"
lib = { slow = "build/hwc_slice/views/hwc_slice_slow.lib", typical = "build/hwc_slice/views/hwc_slice_typical.lib", fast = "build/hwc_slice/views/hwc_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "rst_reg_n"]
reason = "register port request from the clk_reg domain and its reset pin"

# POWER
# The workload run's stream window gives the activity of full load.
[power]
workload = "test=workload"
from_ns = "stream_window_start_ns"
to_ns = "stream_window_end_ns"
