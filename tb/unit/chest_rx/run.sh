#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh                 Builds and runs the chest_rx unit bench
# -----------------------------------------------------------------------------

set -u
: "${BENCH_SIM:?not set, run through make or take it from tools/tools.mk}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/chest_rx
mkdir -p "$build"

$BENCH_SIM -j 2 \
  --top-module tb_chest_rx --Mdir "$build/obj" -o tb_chest_rx \
  "$root/rtl/chest_rx.sv" "$root/tb/unit/chest_rx/tb_chest_rx.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "FAIL build"
  exit 1
}

status=0
"$build/obj/tb_chest_rx" > "$build/run.log" 2>&1
if grep -q "^PASS" "$build/run.log"; then
  echo "PASS chest_rx"
  grep "^INFO" "$build/run.log" | sed "s/^/  /"
else
  echo "FAIL chest_rx"
  grep "^FAIL" "$build/run.log" | head -5
  status=1
fi

# each check seen to fail on one wrong expected value
for check in kept skid ready rate discard; do
  "$build/obj/tb_chest_rx" "+bad=$check" > "$build/bad_$check.log" 2>&1
  if grep -q "^FAIL $check " "$build/bad_$check.log" && ! grep -q "^PASS" "$build/bad_$check.log"; then
    echo "FAILS AS EXPECTED $check: $(grep "^FAIL $check " "$build/bad_$check.log" | head -1)"
  else
    echo "FAIL check $check did not fail on a wrong expected value"
    status=1
  fi
done

exit $status
