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
