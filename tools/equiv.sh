#!/bin/bash
# ------------------------------------------------------------------------------
# equiv.sh                Equivalence of a layout netlist with the RTL
# ------------------------------------------------------------------------------
# Arguments: netlist, work folder, stages folder of the synthesis.
# Environment: DESIGN_TOP, RTL_FILES, SLOW_LIB, MACRO_LIBS, CLOCK_PORTS,
# RESET_PORTS (active low), THREADS.
set -euo pipefail

netlist=$1
work=$(realpath -m "$2")
stages=$3
mkdir -p "$work/in"
rm -f "$work/pass"

# eqcheck refuses paths through links and inputs in its own folder, so the
# inputs lie one folder below the real work folder.
libs=""
lib_args=""
for lib in $SLOW_LIB $MACRO_LIBS; do
    lib=$(realpath "$lib")
    libs="$libs'$lib', "
    lib_args="$lib_args --lib $lib"
done

# ==============================================================================
# Reference and netlist without the scan outputs
# ==============================================================================

gatesyn ref --top "$DESIGN_TOP" $lib_args --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+\[16:0\]\s+scan_out\s*;", "wire [16:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PYTHON

# ==============================================================================
# Job
# ==============================================================================

# An x of the RTL (an index past an array's end, say) lets the netlist take
# any value there, as synthesis did.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/ref.findings" || true
fi

clocks=$(printf "'%s', " $CLOCK_PORTS)
resets=$(printf "%s: 0, " $RESET_PORTS)

# The synthesis stages lead the proof from the RTL's words to the gates; they
# are read only from below the work folder.
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${libs%, }]
clock: [${clocks%, }]
mode: replace
reset: {${resets%, }}
reset_cycles: 4
control_rule: off
coarse_cells: true
golden_x: $golden_x
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${THREADS:-8}
budget_wall_s: 900
hints: ['in/stages']
YAML

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { status=$?; tail -20 run.log; exit $status; }
tail -3 run.log
touch pass
