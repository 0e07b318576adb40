#!/usr/bin/env bash
# Top smoke test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_rtl}
mkdir -p "$build"
cd "$root"

# Use the lane RTL when it exists, else the behavioural stand-in
defines=()
if [[ -f rtl/eat_lane.v && ${LANE:-rtl} != standin ]]; then
    lane_files=()
    rtl_files=(rtl/*.v)
    echo "smoke: lane from rtl/"
else
    lane_files=("${STANDIN:-$root/build/top_rtl/eat_lane.v}")
    rtl_files=(rtl/eat_tile*.v rtl/eat_sram_256x256.v rtl/eat_clock_gate.v rtl/eat_sync.v)
    defines=(+define+LANE_STANDIN)
    echo "smoke: lane stand-in ${lane_files[0]}"
fi

echo "smoke: building with Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module eat_tile_smoke_tb -Mdir "$build/obj" "${defines[@]}" \
    sim/*.v "${rtl_files[@]}" "${lane_files[@]}" tests/top/eat_tile_smoke_tb.sv \
    > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

echo "smoke: running"
"$build/obj/Veat_tile_smoke_tb" | tee "$build/smoke.log"
grep -q "TOP SMOKE PASS" "$build/smoke.log"
