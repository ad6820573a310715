#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh                  Builds and runs the slot-timing unit bench
# -----------------------------------------------------------------------------
# Usage: run.sh TREE   (a source tree that holds rtl/, such as build/fix/src)

set -u
: "${BENCH_SIM:?not set, run through make or take it from tools/tools.mk}"
if [ $# -lt 1 ] || ! tree=$(cd "$1" 2> /dev/null && pwd); then
  echo "usage: run.sh TREE, with TREE a source tree that exists"
  echo "BENCH FAIL"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

# A patched copy is named after the folder above its src
name=$(basename "$tree")
if [ "$name" = src ]; then
  name=$(basename "$(dirname "$tree")")
fi
build=${BUILD_DIR:-$root/build/unit_slot_timing/$name}
mkdir -p "$build"

sources="$tree/rtl/bfjd_pkg.sv $tree/rtl/ant_rx.sv $tree/rtl/sequencer.sv
         $root/tb/unit/integration/task_stub.sv $here/slot_timing_tb.sv"

# Build
if ! $BENCH_SIM -j 4 --assert --top-module slot_timing_tb -Mdir "$build/obj" \
     $sources > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

# Run
timeout 120 "$build/obj/Vslot_timing_tb" > "$build/run.log" 2>&1
status=$?
grep -v '^- ' "$build/run.log"
last=$(grep -v '^- ' "$build/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  if [ "$last" != "BENCH FAIL" ]; then
    echo "BENCH FAIL"
  fi
  exit 1
fi
