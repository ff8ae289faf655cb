#!/usr/bin/env bash
# ============================================================================
# equiv.sh : netlist against RTL with eqcheck
# ============================================================================
set -euo pipefail

if [ $# -lt 5 ]; then
  echo "usage: equiv.sh TOP NETLIST OUT_DIR STAGES_DIR SOURCES..." >&2
  exit 2
fi
top=$1
netlist=$(realpath "$2")
out_dir=$3
stages=$(realpath "$4")
shift 4
sources=("$@")

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
rm -rf "$out_dir/in" "$out_dir/report.json" "$out_dir/eqcheck.log"
mkdir -p "$out_dir/in"

# reference
libs=()
for lib in ${EQUIV_LIBS}; do
  libs+=(--lib "$lib")
done
removed=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  removed+=(--remove-port "$port")
done
"${SYNTH_EXE}" ref --top "$top" "${libs[@]}" "${removed[@]}" --threads "${EQUIV_THREADS}" \
  --findings "$out_dir/in/findings.txt" -o "$out_dir/in/ref.v" "${sources[@]}" > "$out_dir/ref.log" 2>&1 \
  || { tail -20 "$out_dir/ref.log"; exit 1; }

# candidate without the removed ports
python3 - "$netlist" "$out_dir/in/net.v" ${EQUIV_REMOVE_PORTS:-} <<'PY'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    count = len(re.findall(rf"\boutput\s+(\[[^\]]+\]\s*)?{port}\s*;", text))
    if count != 1:
        sys.exit(f"equiv.sh: output {port} declared {count} times in {source}")
    text = re.sub(rf"\boutput(\s+\[[^\]]+\])?\s+{port}\s*;", rf"wire\1 {port};", text)
    text = re.sub(rf"(module\s+\S+\s*\()([^;]*?)\);",
                  lambda m: m.group(1) + re.sub(rf",\s*{port}\b|\b{port}\s*,", "", m.group(2)) + ");",
                  text, count=1, flags=re.S)
open(target, "w").write(text)
PY
cp -r "$stages" "$out_dir/in/stages"

# An x in the reference (a read past the end of an array, say) may take any
# value in the netlist, so such findings turn golden_x to dont_care.
golden_x=free
if grep -E "^(x|undriven|full_case|parallel_case) " "$out_dir/in/findings.txt"; then
  golden_x=dont_care
  echo "equiv.sh: the reference holds x, so golden_x is dont_care"
fi

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in ${EQUIV_LIBS}; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${EQUIV_CLOCKS// /, }]"
  if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    constants=""
    for pair in ${EQUIV_CONSTANTS}; do
      constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
    done
    echo "constants: {$constants}"
  fi
  if [ -n "${EQUIV_RESET:-}" ]; then
    echo "reset: {${EQUIV_RESET%%=*}: ${EQUIV_RESET#*=}}"
    echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}"
  fi
  if [ -n "${EQUIV_IGNORED_CELLS:-}" ]; then
    echo "ignored_cells: [${EQUIV_IGNORED_CELLS// /, }]"
  fi
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS}"
  echo "budget_wall_s: ${EQUIV_BUDGET}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out_dir/job.yaml"

# Only exit 0 is a proof; 2 (no answer) fails like a difference.
cd "$out_dir"
set +e
"${EQUIV_EXE}" --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
echo "equiv.sh: $top, exit $status ($out_dir)"
exit $status
