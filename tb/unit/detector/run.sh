#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh                  Build and run the detector unit benches
# -----------------------------------------------------------------------------
# Usage: [LANES=3] run.sh [bench ...]   (default: every bench below, 4 lanes)
# Every run must pass, and each check of the runs marked below must fail once
# when its expected value is corrupted.

set -u
: "${BENCH_SIM:?not set, run through make or take it from tools/tools.mk}"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lanes=${LANES:-4}
build=${BUILD_DIR:-$root/build/unit/detector}/lanes$lanes
mkdir -p "$build"

python3 "$here/make_cases.py" "$build/cases" > "$build/cases.log" 2>&1 || {
  echo "case generation failed, see $build/cases.log"
  exit 1
}

rtl=${RTL_DIR:-$root/rtl}
common="$rtl/bfjd_pkg.sv $root/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $rtl/sram_512x32.sv $rtl/csa_tree.sv $rtl/carry_save_adder.sv $rtl/code_unit.sv $rtl/booth_encoder.sv $rtl/booth_product.sv"
lane="$rtl/lane.sv"
pivot="$rtl/pivot_seed.sv $rtl/pivot.sv"

declare -A sources
sources[solve_tb]="$common $lane $rtl/pivot_multiplier.sv $rtl/task_solve.sv $rtl/sym_tx.sv $here/index_check.sv $here/solve_tb.sv"
sources[cholesky_tb]="$common $lane $pivot $here/spare_model.sv $rtl/task_cholesky.sv $here/cholesky_tb.sv"
sources[gram_tb]="$common $lane $here/spare_model.sv $rtl/task_gram.sv $here/gram_tb.sv"

# bench: "case plusargs|corrupt" lines; corrupt=1 runs the corruption sweep
declare -A runs
runs[solve_tb]="k8 |1
k1 |0
k3 |0
singular |0
k5 |0
k8 +ready=4|0
k3 +ready=10|0
k8 +hold=0 +abort=3000|1
k8 +ready=30 +hold=2000 +abort=3500|0
k3 +ready=50 +abort=900|0"
runs[cholesky_tb]="k8 |1
k1 |0
k3 |0
singular |0
k5 |0
k8 +busy=60|0"
runs[gram_tb]="k8 |1
k1 |0
k3 |0
singular |0
k5 |0
k8 +busy=60|0"

# Three lanes serve six users, so k6 stands in for k8
if [ "$lanes" -lt 4 ]; then
  for bench in "${!runs[@]}"; do
    runs[$bench]=${runs[$bench]//k8/k6}
  done
fi

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(gram_tb cholesky_tb solve_tb)
fi

status=0
for bench in "${benches[@]}"; do
  out="$build/$bench"
  if ! $BENCH_SIM -j 2 -I"$here" -GLANES="$lanes" \
       --top-module "$bench" -Mdir "$out" ${sources[$bench]} > "$out.build.log" 2>&1; then
    echo "$bench: build failed, see $out.build.log"
    status=1
    continue
  fi
  while IFS='|' read -r spec sweep; do
    name=${spec%% *}
    args=${spec#* }
    log="$out.$name.$(echo "$args" | tr -c 'a-z0-9=\n' '_').log"
    "$out/V$bench" +case="$build/cases/$name" $args > "$log" 2>&1
    figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
      echo "$bench $name $args: FAIL, see $log"
      status=1
      continue
    fi
    checks=$(sed -n 's/^CHECKS \([0-9]*\)$/\1/p' "$log")
    note="$checks checks"
    if [ "$sweep" = 1 ]; then
      missed=0
      for n in $(seq 1 "$checks"); do
        if ! "$out/V$bench" +case="$build/cases/$name" $args +corrupt="$n" 2>&1 | grep -q "BENCH FAIL"; then
          echo "$bench $name $args: check $n passed with a corrupted expected value"
          missed=$((missed + 1))
          status=1
        fi
      done
      note="$note, each seen to fail when corrupted ($missed missed)"
    fi
    echo "$bench $name $args: PASS at $lanes lanes, $note; $figures"
  done <<< "${runs[$bench]}"
done
exit $status
