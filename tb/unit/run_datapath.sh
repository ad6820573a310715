#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_datapath.sh         Build and run the datapath unit benches
# -----------------------------------------------------------------------------
# Usage: run_datapath.sh [lane|code_unit|normalize|pivot ...]   (default: all)
# Vectors come from the model. Each bench must pass, and must fail once with
# an expected value corrupted.

set -u
: "${BENCH_SIM:?not set, run through make or take it from tools/tools.mk}"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}

rtl=$root/rtl
multiplier="$rtl/carry_save_adder.sv $rtl/csa_tree.sv $rtl/booth_encoder.sv $rtl/booth_product.sv"

declare -A sources
sources[code_unit]="$rtl/bfjd_pkg.sv $rtl/carry_save_adder.sv $rtl/csa_tree.sv $rtl/code_unit.sv"
sources[lane]="$rtl/bfjd_pkg.sv $multiplier $rtl/code_unit.sv $rtl/lane.sv"
sources[normalize]="$rtl/bfjd_pkg.sv $rtl/normalize.sv"
sources[pivot]="$multiplier $rtl/pivot_seed.sv $rtl/pivot.sv"

units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(code_unit lane normalize pivot)
fi

status=0
for unit in "${units[@]}"; do
  out=$build/$unit
  mkdir -p "$out"
  if ! python3 "$here/$unit/make_vectors.py" --out "$out" > "$out/vectors.log" 2>&1; then
    echo "$unit: vector generation failed, see $out/vectors.log"
    status=1
    continue
  fi
  if ! $BENCH_SIM -j 2 --top-module "${unit}_tb" -Mdir "$out/obj" \
       ${sources[$unit]} "$here/$unit/${unit}_tb.sv" > "$out/build.log" 2>&1; then
    echo "$unit: build failed, see $out/build.log"
    status=1
    continue
  fi
  "$out/obj/V${unit}_tb" +vectors="$out" > "$out/run.log" 2>&1
  summary=$(grep "^${unit}_tb:" "$out/run.log")
  if ! grep -q "^BENCH PASS" "$out/run.log" || grep -q "BENCH FAIL" "$out/run.log"; then
    echo "$unit: FAIL, see $out/run.log"
    status=1
    continue
  fi
  "$out/obj/V${unit}_tb" +vectors="$out" +corrupt=1 > "$out/corrupt.log" 2>&1
  if ! grep -q "^BENCH FAIL$" "$out/corrupt.log"; then
    echo "$unit: passed with a corrupted expected value, see $out/corrupt.log"
    status=1
    continue
  fi
  echo "$unit: PASS ($summary), and fails when corrupted"
done
exit $status
