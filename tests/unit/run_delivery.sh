#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="${UNIT_OUT:-$root/build/unit}/delivery"
mkdir -p "$out"
cd "$root"
verilator --binary --timing --assert -j 4 -Wno-INITIALDLY --top-module hwc_delivery_tb \
  -f tests/unit/delivery.f -Mdir "$out/obj" -o hwc_delivery_tb > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}
"$out/obj/hwc_delivery_tb" +verilator+seed+"${SEED:-1}" | tee "$out/run.log"
grep -q '^PASS hwc_delivery_tb' "$out/run.log"
