#!/bin/sh
# Build the lane smoke test with Verilator and run it on the given cases
set -e
cd "$(dirname "$0")/../.."
columns=${COLUMNS:-4}
build=build/lane_rtl/columns$columns
mkdir -p "$build"

echo "building lane test, COLUMNS=$columns"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module eat_lane_tb -GCOLUMNS="$columns" -Mdir "$build" -o eat_lane_tb \
    sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeram7_64x256.v \
    $(ls rtl/eat_*.v | grep -v -e eat_tile -e eat_sram_256x256 -e eat_sync) \
    tests/lane/eat_lane_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

status=0
for run in "$@"; do
    echo "running $run"
    # shellcheck disable=SC2086
    "$build/eat_lane_tb" $run | tee "$build/last.log" | grep -v "^case" || true
    tail -1 "$build/last.log" | grep -q "^BENCH PASS" || status=1
done
exit $status
