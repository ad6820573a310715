#!/bin/bash
# ------------------------------------------------------------------------------
# mutant_equiv.sh         Equivalence of a mutated module with its RTL
# ------------------------------------------------------------------------------
# Arguments: work folder, top module, mutated file, then the RTL files, of
# which the one with the mutated file's name is replaced.
# Environment: SLOW_LIB, MACRO_LIBS, PARAMETERS (NAME=VALUE ...), THREADS.
set -euo pipefail

work=$(realpath -m "$1")
top=$2
mutated=$(realpath "$3")
shift 3
mkdir -p "$work/in"
rm -f "$work/pass"

reference_files=""
mutated_files=""
for file in "$@"; do
    reference_files="$reference_files $file"
    if [ "$(basename "$file")" = "$(basename "$mutated")" ]; then
        mutated_files="$mutated_files $mutated"
    else
        mutated_files="$mutated_files $file"
    fi
done
if [ "$reference_files" = "$mutated_files" ]; then
    echo "mutant_equiv: no RTL file is named $(basename "$mutated")"
    exit 1
fi

libs=""
lib_args=""
for lib in $SLOW_LIB $MACRO_LIBS; do
    lib=$(realpath "$lib")
    libs="$libs'$lib', "
    lib_args="$lib_args --lib $lib"
done
parameter_args=""
for parameter in ${PARAMETERS:-}; do
    parameter_args="$parameter_args -G $parameter"
done

# ==============================================================================
# Reference from the RTL, netlist from the mutated copy
# ==============================================================================

gatesyn ref --top "$top" $lib_args $parameter_args --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $reference_files > "$work/ref.log" 2>&1

rm -rf "$work/in/stages"
gatesyn --top "$top" $lib_args $parameter_args --same-polarity --threads "${THREADS:-8}" \
    --stages "$work/in/stages" -o "$work/in/net.v" $mutated_files > "$work/synth.log" 2>&1

# An x of the reference (an index past an array's end) may take any value in
# the netlist, as synthesis chose.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# ==============================================================================
# Job: both designs from the same reset, registers free
# ==============================================================================

# Datapath registers have no reset. They may take any value after the reset,
# chosen alike in both designs, because the mutant is the same RTL elsewhere.

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
clock: ['clk']
mode: reset
reset: {rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
coarse_cells: true
golden_x: $golden_x
report_json: 'report.json'
trace_vcd: 'difference.vcd'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: ${BUDGET_S:-900}
hints: ['in/stages']
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    exit $status
fi
touch pass
