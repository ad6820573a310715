#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh                  Build and run the integration unit benches
# -----------------------------------------------------------------------------
# Usage: run.sh [bench ...]   (default: every bench below)
# Each bench must pass as written and fail once with each check corrupted.
# QUICK=1 leaves out the corrupted runs and says so.

set -u
: "${BENCH_SIM:?not set, run through make or take it from tools/tools.mk}"
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/integration}
mkdir -p "$build"

declare -A sources
sources[sram_tb]="$root/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $root/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $root/rtl/sram_512x32.sv $root/rtl/sram_256x32.sv $here/sram_tb.sv"
sources[axil_regs_tb]="$root/rtl/bfjd_pkg.sv $root/rtl/axil_regs.sv $here/axil_regs_tb.sv"
sources[reset_sync_tb]="$root/rtl/reset_sync.sv $root/rtl/clock_gate.sv $here/sky130_fd_sc_hd__sdlclkp_4.v $here/reset_sync_tb.sv"
sources[sequencer_tb]="$root/rtl/bfjd_pkg.sv $root/rtl/sequencer.sv $here/task_stub.sv $here/sequencer_tb.sv"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(sram_tb axil_regs_tb reset_sync_tb sequencer_tb)
fi

status=0
for bench in "${benches[@]}"; do
  out="$build/$bench"
  if ! $BENCH_SIM -j 2 -I"$here" \
       --top-module "$bench" -Mdir "$out" ${sources[$bench]} > "$out.build.log" 2>&1; then
    echo "$bench: build failed, see $out.build.log"
    status=1
    continue
  fi
  "$out/V$bench" > "$out.log" 2>&1
  if ! grep -q "^BENCH PASS" "$out.log" || grep -q "BENCH FAIL" "$out.log"; then
    echo "$bench: FAIL, see $out.log"
    status=1
    continue
  fi
  checks=$(sed -n 's/^CHECKS \([0-9]*\)$/\1/p' "$out.log")
  if [ "${QUICK:-0}" = "1" ]; then
    echo "$bench: PASS, $checks checks, corrupted runs not made"
    continue
  fi
  missed=0
  for n in $(seq 1 "$checks"); do
    if ! "$out/V$bench" +corrupt="$n" 2>&1 | grep -q "BENCH FAIL"; then
      echo "$bench: check $n passed with a corrupted expected value"
      missed=$((missed + 1))
    fi
  done
  if [ "$missed" -ne 0 ]; then
    status=1
  fi
  echo "$bench: PASS, $checks checks, each seen to fail when corrupted ($missed missed)"
done
exit $status
