#!/usr/bin/env bash
# Tile testbench build and runs
set -u

cd "$(dirname "$0")/../.."
build=build/bench
mkdir -p "$build"

# Build the bench
echo "building the bench in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    --top-module eat_tile_tb --Mdir "$build/obj" -o bench \
    -CFLAGS -O1 \
    rtl/*.v sim/*.v tb/eat_tile_tb*.sv > "$build/build.log" 2>&1
if [ ! -x "$build/obj/bench" ]; then
    grep -m 20 "%Error" "$build/build.log"
    echo "0 passed, 1 failed (build)"
    exit 1
fi

# Run each plusargs set from the list, or those given on the command line
if [ $# -gt 0 ]; then
    runs=("$@")
else
    mapfile -t runs < tests/bench/runs.txt
fi
passed=0
failed=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',-')
    log="$build/run.$name.log"
    run_start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns=1.25 > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        grep -m 1 "^ERROR" "$log"
    fi
    printf '%-60s %-11s %6.1f s\n' "$plusargs" "${verdict:-NO VERDICT}" "$seconds"
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'runs took %.1f s in all\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
