#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh                 Builds and runs the wgt_tx unit bench
# -----------------------------------------------------------------------------

set -u
: "${BENCH_SIM:?not set, run through make or take it from tools/tools.mk}"
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/wgt_tx
mkdir -p "$build"

$BENCH_SIM -j 2 \
  --top-module tb_wgt_tx --Mdir "$build/obj" -o tb_wgt_tx \
  "$root/rtl/wgt_tx.sv" "$root/tb/unit/wgt_tx/tb_wgt_tx.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "FAIL build"
  exit 1
}

status=0
"$build/obj/tb_wgt_tx" > "$build/run.log" 2>&1
if grep -q "^PASS" "$build/run.log"; then
  grep "^PASS" "$build/run.log"
else
  echo "FAIL wgt_tx"
  grep "^FAIL" "$build/run.log" | head -5
  status=1
fi

# each check seen to fail on one wrong expected value
for check in beat dropped hold; do
  "$build/obj/tb_wgt_tx" "+bad=$check" > "$build/bad_$check.log" 2>&1
  if grep -q "^FAIL $check " "$build/bad_$check.log" && ! grep -q "^PASS" "$build/bad_$check.log"; then
    echo "FAILS AS EXPECTED $check: $(grep "^FAIL $check " "$build/bad_$check.log" | head -1)"
  else
    echo "FAIL check $check did not fail on a wrong expected value"
    status=1
  fi
done

exit $status
