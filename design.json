{
  "top": "hwc",
  "files": [
    "rtl/hwc_pkg.sv",
    "rtl/slice/hwc_slice_pkg.sv",
    "rtl/lib/hwc_clock_gate.sv",
    "rtl/lib/hwc_dir_ram.sv",
    "rtl/lib/hwc_offset_ram.sv",
    "rtl/lib/hwc_reset_sync.sv",
    "rtl/lib/hwc_rob_ram.sv",
    "rtl/lib/hwc_sync.sv",
    "rtl/slice/hwc_first_set.sv",
    "rtl/slice/hwc_victim.sv",
    "rtl/slice/hwc_way_update.sv",
    "rtl/slice/hwc_dir_clear.sv",
    "rtl/slice/hwc_bank_pipeline.sv",
    "rtl/slice/hwc_tracker_entry.sv",
    "rtl/slice/hwc_tracker.sv",
    "rtl/slice/hwc_slice.sv",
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
    "rtl/top/hwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hwc_tb",
    "files": [
      "tb/hwc_ref_pkg.sv",
      "tb/hwc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dirrate",
      "+test=idle",
      "+test=races",
      "+test=units",
      "+test=delivery",
      "+test=resets",
      "+test=registers",
      "+test=mixed +seed=3",
      "+test=capacity",
      "+test=directory",
      "+test=latency +interleave_reads=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hwc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "hwc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hwc.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
