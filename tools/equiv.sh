#!/bin/bash
# Equivalence of a layout netlist with the RTL: a reference written by gatesyn, proved by eqcheck.
# Settings come from the environment (see tools.mk and the Makefile's ci-flow).
set -euo pipefail

: "${EQUIV_TOP:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}" "${EQUIV_FILES:?}" "${EQUIV_LIBS:?}" "${EQUIV_DIR:?}"
EQUIV_CLOCKS=${EQUIV_CLOCKS:-clk}
EQUIV_REMOVE=${EQUIV_REMOVE:-}
EQUIV_BLACKBOXES=${EQUIV_BLACKBOXES:-}
EQUIV_IGNORED=${EQUIV_IGNORED:-}
EQUIV_THREADS=${EQUIV_THREADS:-8}
EQUIV_WALL=${EQUIV_WALL:-1800}

root=$(pwd)
# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

boxes=()
for box in $EQUIV_BLACKBOXES; do boxes+=(--blackbox "$box"); done
libs=()
for lib in $EQUIV_LIBS; do libs+=(--lib "$lib"); done
removed=()
for port in $EQUIV_REMOVE; do removed+=(--remove-port "$port"); done

# Reference from the RTL, without the ports that only the layout drives
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_FILES > "$work/ref.log" 2>&1

# The layout netlist, with those ports turned into inner wires
python3 - "$EQUIV_NETLIST" "$work/in/net.v" $EQUIV_REMOVE <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
head, body = text.split(";", 1)
for port in ports:
    head = re.sub(r"\b%s\b\s*,?" % re.escape(port), "", head)
    body = re.sub(r"\boutput(\s+\[[^]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body)
head = re.sub(r",\s*\)", ")", head)
open(target, "w").write(head + ";" + body)
EOF

cp -r "$root/$EQUIV_STAGES" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "mode: replace"
  # An x that the RTL leaves (a read past an array's end) may take any value in the netlist
  if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/ref.findings"; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: [$(echo $EQUIV_CLOCKS | sed 's/ /, /g')]"
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then echo "control_rule: off"; fi
  echo "constants: {scan_en: 0}"
  if [ -n "$EQUIV_IGNORED" ]; then echo "ignored_cells: [$(echo $EQUIV_IGNORED | sed 's/ /, /g')]"; fi
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equivalence: eqcheck ended with $status (0 is the only pass), see $work/run.log"
  exit 1
fi
echo "equivalence: $EQUIV_TOP netlist equals the RTL"
