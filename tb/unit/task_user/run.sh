#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh                 Builds and runs the task_user unit bench
# -----------------------------------------------------------------------------

# Every case must pass, and every check must fail on a case with one wrong
# expected value. LANE=bench puts the behavioural lane in place of rtl/lane.sv,
# LANES=n sets the lane count.

set -u
: "${BENCH_SIM:?not set, run through make or take it from tools/tools.mk}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
bench=$root/tb/unit/task_user
lanes=${LANES:-4}
build=$root/build/unit/task_user/lanes$lanes
mkdir -p "$build"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

lane_files="$root/rtl/lane.sv $root/rtl/code_unit.sv $root/rtl/booth_encoder.sv \
  $root/rtl/booth_product.sv $root/rtl/carry_save_adder.sv $root/rtl/csa_tree.sv"
if [ "${LANE:-rtl}" = bench ]; then
  lane_files="$bench/lane.sv"
fi

$BENCH_SIM -j 2 \
  --top-module tb_task_user -GLANES=$lanes --Mdir "$build/obj" -o tb_task_user \
  "$root/rtl/bfjd_pkg.sv" $lane_files "$root/rtl/normalize.sv" \
  "$root/rtl/user_bank.sv" "$root/rtl/user_results.sv" "$root/rtl/task_user.sv" \
  "$root/rtl/chest_rx.sv" "$root/rtl/wgt_tx.sv" \
  "$bench/mem_model.sv" "$bench/tb_task_user.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "FAIL build"
  exit 1
}

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

status=0
cases="random8 zero_user restart halves single full_scale long_shift one_step held_weights abort abort_load no_users"
for case in $cases; do
  python3 "$bench/cases.py" "$case" "$build/$case" || { echo "FAIL $case: no case"; status=1; continue; }
  "$build/obj/tb_task_user" "+case=$build/$case" > "$build/$case.log" 2>&1
  if grep -q "^PASS" "$build/$case.log"; then
    echo "PASS $case"
    grep "^FIGURE" "$build/$case.log" | sed "s/^/  /"
  else
    echo "FAIL $case"
    grep "^FAIL" "$build/$case.log" | head -5
    status=1
  fi
done

# ------------------------------------------------------------------------------
# Each check seen to fail
# ------------------------------------------------------------------------------

for check in estimate r16 weight channel wgt_image cov_image packet updated dropped; do
  case $check in
    dropped) base=held_weights ;;
    *) base=random8 ;;
  esac
  python3 "$bench/cases.py" "$base" "$build/bad_$check" --corrupt "$check" || { echo "FAIL bad_$check: no case"; status=1; continue; }
  "$build/obj/tb_task_user" "+case=$build/bad_$check" > "$build/bad_$check.log" 2>&1
  if grep -q "^FAIL $check " "$build/bad_$check.log" && ! grep -q "^PASS" "$build/bad_$check.log"; then
    echo "FAILS AS EXPECTED $check: $(grep "^FAIL $check " "$build/bad_$check.log" | head -1)"
  else
    echo "FAIL check $check did not fail on a wrong expected value"
    status=1
  fi
done

for check in idle port slot readback abort ready timeout; do
  case $check in
    abort) base=abort ;;
    *) base=random8 ;;
  esac
  "$build/obj/tb_task_user" "+case=$build/$base" "+bad=$check" > "$build/bad_$check.log" 2>&1
  if grep -q "^FAIL $check " "$build/bad_$check.log" && ! grep -q "^PASS" "$build/bad_$check.log"; then
    echo "FAILS AS EXPECTED $check: $(grep "^FAIL $check " "$build/bad_$check.log" | head -1)"
  else
    echo "FAIL check $check did not fail on a wrong expected value"
    status=1
  fi
done

exit $status
