#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

# CONSTANTS are NAME=VALUE words. REMOVED_PORTS are outputs that the reference and a copy of
# the netlist lose, such as the scan outputs. eqcheck refuses paths through links and inputs
# in its working folder, so the job runs in WORK_DIR's real folder with the inputs below it.

top=$1 work=$(realpath -m "$2") netlist=$3 files=$4 stages=$5 constants=$6 removed=$7 ignored=$8

rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $EQUIV_LIBS; do lib_args+=(--lib "$lib"); done
remove_args=()
for port in $removed; do remove_args+=(--remove-port "$port"); done

$SYNTH_TOOL ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" --threads "$THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
if [ -n "$removed" ]; then
  python3 scripts/drop_ports.py "$netlist" "$work/in/net.v" $removed
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# Where the reference leaves values open, an x of it may match any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equivalence: the reference leaves values open (in/ref.findings), so golden_x is dont_care"
fi

# Keys that the hints of synthesis ask of the job, such as clock_gates for inferred gates
hint_keys=$(sed -n 's/^# the job needs //p' "$work/in/stages/hints.lec" 2>/dev/null || true)

list() { local out=""; for word in "$@"; do out="$out${out:+, }'$word'"; done; echo "[$out]"; }
map() { local out=""; for word in "$@"; do out="$out${out:+, }${word%%=*}: ${word#*=}"; done; echo "{$out}"; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(list $EQUIV_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: $(map $constants)
ignored_cells: $(list $ignored)
hints: ['in/stages']
$hint_keys
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
$EQUIV_TOOL --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
