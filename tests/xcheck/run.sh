#!/usr/bin/env bash
# Four-state reset check of the tile
set -u

cd "$(dirname "$0")/../.."
build=build/xcheck
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

# Build with Icarus
echo "xcheck: building eat_tile from $rtl/ with Icarus"
if ! iverilog -g2012 -o "$build/xcheck.vvp" -s eat_tile_xcheck_tb \
        "$rtl"/*.v sim/*.v tests/xcheck/eat_tile_xcheck_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 -i "error" "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run and keep the log
echo "xcheck: running, log in $build/run.log"
start=$(date +%s)
vvp -n "$build/xcheck.vvp" "$@" | tee "$build/run.log" | grep -E "^(PASS|FAIL|xcheck:)|unknown"
echo "xcheck: simulation took $(( $(date +%s) - start )) s"

# Take the verdict from the testbench's last line
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$summary"
[[ $summary == *" 0 failed" ]]
