rtl/hwc_pkg.sv
rtl/lib/hwc_clock_gate.sv
rtl/lib/hwc_offset_ram.sv
rtl/lib/hwc_rob_ram.sv
macros/fakeram_256x64.v
macros/fakeram_256x128.v
tests/unit/cells.sv
rtl/top/delivery/hwc_offset_table.sv
rtl/top/delivery/hwc_fetch_scheduler.sv
rtl/top/delivery/hwc_int_arbiter.sv
rtl/top/delivery/hwc_drop_intake.sv
rtl/top/delivery/hwc_credit_intake.sv
rtl/top/delivery/hwc_reorder_tracker.sv
rtl/top/delivery/hwc_reorder_buffer.sv
rtl/top/delivery/hwc_stream_output.sv
rtl/top/delivery/hwc_delivery.sv
tests/unit/hwc_delivery_tb.sv
