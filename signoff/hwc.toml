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

# BENCH
# The idle and directory runs again with checks bound to the clock-gate cell and the directory SRAM,
# which the design file's bench may not reach.
[[extra_bench]]
top = "hwc_tb"
files = ["tb/hwc_ref_pkg.sv", "tb/hwc_tb.sv", "tb/hwc_cell_checks.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=idle", "+test=directory"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is a 512-byte INCR burst of sixteen 32-byte beats on a 512-byte boundary, so the burst fields and the low address bits are fixed"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "bursts have a fixed length, so the beat count ends a read; an error is SLVERR or DECERR, which bit 1 of the response alone tells from OKAY"

[[allow]]
what = "unread_input"
names = ["fe_alloc_data[47]", "fe_alloc_data[50]", "fe_alloc_data[51]", "fe_alloc_data[52]", "fe_alloc_data[53]", "fe_alloc_data[54]", "fe_alloc_data[55]", "fe_alloc_data[56]", "fe_alloc_data[57]", "fe_alloc_data[58]", "fe_alloc_data[59]", "fe_alloc_data[60]", "fe_alloc_data[61]", "fe_alloc_data[62]", "fe_alloc_data[63]"]
reason = "bits of the allocation request word that the interface leaves ignored"

[[allow]]
what = "unread_input"
names = ["fe_lookup_data[36]", "fe_lookup_data[37]", "fe_lookup_data[38]", "fe_lookup_data[39]", "fe_lookup_data[40]", "fe_lookup_data[41]", "fe_lookup_data[42]", "fe_lookup_data[43]", "fe_lookup_data[44]", "fe_lookup_data[45]", "fe_lookup_data[46]", "fe_lookup_data[47]", "fe_lookup_data[48]", "fe_lookup_data[49]", "fe_lookup_data[50]", "fe_lookup_data[51]", "fe_lookup_data[52]", "fe_lookup_data[53]", "fe_lookup_data[54]", "fe_lookup_data[55]", "fe_lookup_data[56]", "fe_lookup_data[57]", "fe_lookup_data[58]", "fe_lookup_data[59]", "fe_lookup_data[60]", "fe_lookup_data[61]", "fe_lookup_data[62]", "fe_lookup_data[63]"]
reason = "bits of the lookup request word above the LBA, which the interface leaves ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_q", "u_reg_port.ack_core_q"]
# The request's synchronizer is cleared by the core reset only while no acknowledge is held, so
# its clear takes ack_core_q, a register of its own clk_core side.
gated_by = ["u_reg_port.ack_core_q"]
reason = "four-phase register port: the request crosses into clk_core and the acknowledge back into clk_reg, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.write_q", "u_reg_port.wdata_q"]
reason = "address, direction and write data are held from the request's rise until the acknowledge falls, and the core uses them only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_core_q"]
reason = "read data is held while the acknowledge is high, and reg_rdata loads it only after the synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "register port reset pin into its own synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
reason = "the synchronizer's output asserts with the pin through its clear and reaches only the reset tree's copy registers, which take it at the first or second edge after the assertion, as a synchronizer stage would; every other register and every port resets synchronously from those copies, so each port changes only at clk_core edges and closes at the edge after the copies fall; release is synchronous"

# POWER
# The workload run's stream window gives the activity of full load.
[power]
workload = "test=workload"
from_ns = "stream_window_start_ns"
to_ns = "stream_window_end_ns"
