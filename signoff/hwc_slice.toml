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
