#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit/front
mkdir -p "$out"

sources=(
  rtl/hwc_pkg.sv
  rtl/lib/hwc_clock_gate.sv
  rtl/lib/hwc_reset_sync.sv
  rtl/lib/hwc_sync.sv
  tests/unit/cells.sv
  rtl/top/front/hwc_delay_line.sv
  rtl/top/front/hwc_unit_table.sv
  rtl/top/front/hwc_front.sv
  rtl/top/front/hwc_int_dispatch.sv
  rtl/top/front/hwc_reg_port.sv
  rtl/top/front/hwc_reg_file.sv
  rtl/top/front/hwc_reset_tree.sv
  rtl/top/hwc.sv
  tests/unit/hwc_front_tb.sv
)

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module hwc_front_tb -Mdir "$out/obj" -o hwc_front_tb "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}
"$out/obj/hwc_front_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
