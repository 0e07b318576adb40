#!/bin/bash
# Unit tests
# usage: tests/units/run_units.sh [vector scale] [seed], from the repository root

set -u
scale=${1:-1}
seed=${2:-1}
jobs=${UNITS_JOBS:-4}
out=build/units
mkdir -p $out/verilator

# Generate the vectors and their expected results
echo "units: generating vectors, scale $scale, seed $seed"
python3 tests/units/make_vectors.py "$scale" "$seed" || { echo "units: FAIL, vector generation"; exit 1; }

common="rtl/eat_fp_cosine_segment.v rtl/eat_fp_exp_step.v rtl/eat_fp_add.v rtl/eat_fp_mul.v rtl/eat_fp_mul_narrow.v rtl/eat_fp_compress.v rtl/eat_fp_leading_zeros.v rtl/eat_fp_pack.v"
failed=0

# Build and run one bench
run() {
  name=$1
  top=$2
  shift 2
  echo "units: building $name"
  mkdir -p $out/verilator/$name
  if ! verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style --top-module $top \
       -Mdir $out/verilator/$name "$@" > $out/$name.build.log 2>&1; then
    tail -20 $out/$name.build.log
    echo "units: $name FAIL, build"
    failed=$((failed + 1))
    return
  fi
  $out/verilator/$name/V$top | grep -v -e '\$finish' -e '^- ' | tee $out/$name.log
  if ! tail -1 $out/$name.log | grep -q ": PASS"; then
    failed=$((failed + 1))
  fi
}

run eat_fp_add tb_eat_fp_add tests/units/tb_eat_fp_add.v $common
run eat_fp_mul tb_eat_fp_mul tests/units/tb_eat_fp_mul.v $common
run eat_fp_mul_narrow tb_eat_fp_mul_narrow tests/units/tb_eat_fp_mul_narrow.v $common
run eat_bf16_round tb_eat_bf16_round tests/units/tb_eat_bf16_round.v rtl/eat_bf16_round.v
run eat_fp_max tb_eat_fp_max tests/units/tb_eat_fp_max.v rtl/eat_fp_max.v
run eat_tables tb_eat_tables tests/units/tb_eat_tables.v tests/units/eat_cosine_table.v rtl/eat_exp_table.v
run eat_reciprocal tb_eat_reciprocal tests/units/tb_eat_reciprocal.v rtl/eat_reciprocal.v rtl/eat_fp_pack.v
run eat_position tb_eat_position tests/units/tb_eat_position.v rtl/eat_position.v tests/units/eat_cosine_table.v $common
run eat_weight_bin tb_eat_weight_bin tests/units/tb_eat_weight_bin.v rtl/eat_weight_bin.v rtl/eat_fp_leading_zeros.v
run eat_exp2 tb_eat_exp2 tests/units/tb_eat_exp2.v rtl/eat_exp2.v rtl/eat_exp_table.v $common
for columns in 4 2; do
  run eat_weight_unit_c$columns tb_eat_weight_unit -GCOLUMNS=$columns tests/units/tb_eat_weight_unit.v \
    rtl/eat_weight_unit.v rtl/eat_weight_bin.v rtl/eat_exp2.v rtl/eat_exp_table.v $common
done
run eat_tail tb_eat_tail tests/units/tb_eat_tail.v rtl/eat_tail.v rtl/eat_reciprocal.v rtl/eat_bf16_round.v $common
run eat_tile_dispatcher tb_eat_tile_dispatcher tests/units/tb_eat_tile_dispatcher.v rtl/eat_tile_dispatcher.v \
  rtl/eat_tile_skid_buffer.v rtl/eat_tile_round_robin.v

if [ $failed -eq 0 ]; then
  echo "units: PASS"
else
  echo "units: FAIL, $failed benches"
  exit 1
fi
