#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit/slice"
mkdir -p "$out"
cd "$root"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module hwc_slice_tb -Mdir "$out/obj" \
  $(cat tests/unit/slice.f) tests/unit/cells.sv tests/unit/hwc_slice_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/Vhwc_slice_tb" | tee "$out/run.log"
grep -q " 1 passed, 0 failed" "$out/run.log"
