rtl/hwc_pkg.sv
rtl/slice/hwc_slice_pkg.sv
rtl/lib/hwc_clock_gate.sv
rtl/lib/hwc_dir_ram.sv
rtl/slice/hwc_first_set.sv
rtl/slice/hwc_victim.sv
rtl/slice/hwc_way_update.sv
rtl/slice/hwc_dir_clear.sv
rtl/slice/hwc_bank_pipeline.sv
rtl/slice/hwc_tracker_entry.sv
rtl/slice/hwc_tracker.sv
rtl/slice/hwc_slice.sv
macros/fakeregfile_128x64.v
