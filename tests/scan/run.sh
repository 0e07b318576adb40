#!/usr/bin/env bash
# Scan shift test of one level
set -u

cd "$(dirname "$0")/../.."
root=$(pwd)
limit=2000

# Latest stitched database of a level in flow order (the routed ECO first), whatever
# the files' dates, as flow/checks.mk picks it for the other own checks
latest_database() {
    local base=build/$1/results/asap7/$1/base
    local file
    for file in "build/$1/results/asap7/$1/eco/6_final.odb" "$base/6_final.odb" "$base/5_route.odb" "$base/4_cts.odb" \
        "build/$1/db/3_place.odb" "build/$1/db/3_3_place_gp.odb"; do
        if [ -f "$file" ]; then
            echo "$file"
            return
        fi
    done
}

give_up() {
    echo "scan: $1"
    echo "0 passed, 1 failed"
    exit 1
}

case ${1:-} in
    lane | eat_lane)
        level=eat_lane
        chains=6
        ;;
    tile | eat_tile)
        level=eat_tile
        chains=29
        ;;
    *)
        echo "usage: tests/scan/run.sh lane|tile"
        exit 2
        ;;
esac
build=build/scan/$level
rm -rf "$build"
mkdir -p "$build"

# Write the netlist and trace the chains
database=${SCAN_DATABASE:-$(latest_database $level)}
[ -n "$database" ] || give_up "no stitched database of $level"
echo "scan: $level from $database"
SCAN_DATABASE=$database SCAN_OUT=$build openroad -no_init -exit tests/scan/trace_chains.tcl \
    > "$build/trace.log" 2>&1
grep "^scan:" "$build/trace.log"
[ -s "$build/chains.txt" ] || give_up "no chain trace, see $build/trace.log"
sources=("$build/netlist.v" "$build/physical.v")
blocks=()

# Add the lane netlist inside the tile
if [ $level = eat_tile ]; then
    lane_database=${SCAN_LANE_DATABASE:-$(latest_database eat_lane)}
    [ -n "$lane_database" ] || give_up "no stitched database of eat_lane"
    mkdir -p "$build/eat_lane"
    echo "scan: eat_lane from $lane_database"
    SCAN_DATABASE=$lane_database SCAN_OUT=$build/eat_lane openroad -no_init -exit tests/scan/trace_chains.tcl \
        > "$build/eat_lane/trace.log" 2>&1
    grep "^scan:" "$build/eat_lane/trace.log"
    [ -s "$build/eat_lane/chains.txt" ] || give_up "no lane chain trace, see $build/eat_lane/trace.log"
    sources+=("$build/eat_lane/netlist.v" "$build/eat_lane/physical.v")
    blocks=(--block "eat_lane=$build/eat_lane/chains.txt")
fi

# Derive cell models from the kit's typical Liberty
# Yosys leaves out the clock gate, whose model comes from sim/.
echo "scan: cell models from Liberty"
liberty_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
reads=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        file=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$file" ] || give_up "no $group $vt Liberty in $liberty_dir"
        reads+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
    done
done
yosys -q -p "$reads write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
    || give_up "Yosys could not read the Liberty, see $build/cells.log"

# Build the shift testbench
ports=$(awk '$1 == "chain" { n++ } END { print n + 0 }' "$build/chains.txt")
defines=(-DSCAN_CHAINS=$ports -DSCAN_DESIGN=$level)
[ $level = eat_tile ] && defines+=(-DSCAN_PCLK)
echo "scan: building $level with $ports chain ports in Verilator"
start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb --Mdir "$build/obj" -o shift "${defines[@]}" -CFLAGS -O1 \
    "$build/cells.v" sim/*.v "${sources[@]}" tests/scan/scan_shift_tb.sv > "$build/build.log" 2>&1
[ -x "$build/obj/shift" ] || { grep -m 20 "%Error" "$build/build.log"; give_up "build failed"; }
echo "scan: built in $(( $(date +%s) - start )) s"

# Shift twice the longest chain and a margin
longest=$(cat "$build"/chains.txt "${build}"/eat_lane/chains.txt 2>/dev/null \
    | awk '$1 == "chain" && $4 > n { n = $4 } END { print n + 0 }')
[ $level = eat_tile ] && longest=$(( longest * 2 ))
cycles=$(( 2 * (longest > 100 ? longest : 100) + 256 ))
start=$(date +%s)
"$build/obj/shift" +cycles=$cycles +log="$root/$build/shift.txt" | grep "^scan:"
echo "scan: simulated in $(( $(date +%s) - start )) s"

# Compare each chain's output with its input
python3 tests/scan/check_chains.py "$build" --chains $chains --limit $limit "${blocks[@]}"
