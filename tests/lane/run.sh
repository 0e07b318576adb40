#!/bin/sh
# Build the lane smoke test with Verilator and run it on the given cases
set -e
cd "$(dirname "$0")/../.."
columns=${COLUMNS:-2}
build=build/lane_rtl/columns$columns
mkdir -p "$build"

echo "building lane test, COLUMNS=$columns"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module eat_lane_tb -GCOLUMNS="$columns" -Mdir "$build" -o eat_lane_tb \
    sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeram7_64x256.v \
    $(ls rtl/eat_*.v | grep -v -e eat_tile -e eat_sram_256x256 -e eat_sync) \
    tests/lane/eat_lane_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

if [ $# -eq 0 ]; then
    set -- \
        "+case=tests/cases/small" \
        "+case=tests/cases/framing +stall=30 +gap=20 +seed=2" \
        "+case=tests/cases/ranges +stall=10 +seed=3" \
        "+case=tests/cases/table +gap=30 +seed=4" \
        "+case=tests/cases/bank +stall=50 +seed=5" \
        "+case=tests/cases/small +reset_after=7 +stall=30 +seed=6" \
        "+case=tests/cases/workload"
fi

status=0
for run in "$@"; do
    echo "running $run"
    # shellcheck disable=SC2086
    "$build/eat_lane_tb" $run > "$build/last.log" 2>&1 || true
    grep -v -e "^case" -e "^- " "$build/last.log" || true
    if grep -q "BENCH FAIL" "$build/last.log" || ! grep -q "^BENCH PASS" "$build/last.log"; then
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "lane smoke test passed"
else
    echo "lane smoke test failed"
fi
exit $status
