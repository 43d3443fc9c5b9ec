#!/bin/bash
# usage: tools/equiv.sh LEVEL DATABASE; settings come from tools/equiv.mk and the Makefile's exports
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
database=$2
stage=$(basename "${database%.*}")
top=tsu_$level
threads=${EQUIV_THREADS:-4}

# the checker refuses paths through the build link, so every path it reads is the real one
mkdir -p "build/equiv/$level/$stage"
work=$(realpath "build/equiv/$level/$stage")
stages=$(realpath "build/$level/stages")
rm -rf "$work/netlist" "$work/reference" "$work/report.json" "$work/check.log" "$work/summary.txt"
mkdir -p "$work/netlist" "$work/reference"

stop() {
  echo "equivalence $level $stage: not proved: $1 failed (see $2)" | tee "$work/summary.txt"
  exit 5
}

libs=($SS_LIBS)
if [ -n "${BLOCK_LIB:-}" ]; then
  libs+=("$(realpath "$BLOCK_LIB")")
fi
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done

# netlist of the stage, and the copy that is proved
IN_DB=$database OUT_DIR=$work/netlist ${LAYPNR:-laypnr} -exit -no_splash -threads "$threads" \
  -log "$work/netlist.log" tools/equiv_netlist.tcl > /dev/null || stop "the netlist" "$work/netlist.log"

# reference from the RTL, without the scan outputs
${GATESYN:-gatesyn} ref --top "$top" "${lib_options[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/reference/findings.txt" -o "$work/reference/$top.v" $EQUIV_RTL > "$work/reference.log" 2>&1 || stop "the reference" "$work/reference.log"

# each power-up of the netlist must act as one of the RTL, registers free; with scan_en held low and the scan
# outputs gone from both sides the claim is the function alone, and with two clocks the control rule is off, so
# glitches and crossings are left to timing and sign-off
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['reference/$top.v', 'reference/$top.v.boxes']
  - ['netlist/netlist.v', 'reference/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: [gclk, rclk]
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
threads: $threads
budget_wall_s: ${EQUIV_BUDGET:-1800}
budget_rss_gb: ${EQUIV_MEMORY:-8}
report_json: report.json
log_file: check.log
EOF

status=0
(cd "$work" && ${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1) || status=$?

# one line for the run, with the meaning of the status
case $status in
  0) result="proved" ;;
  1) result="not proved: the designs differ" ;;
  2) result="not proved: no answer within the budget" ;;
  3) result="not proved: the netlist is refused" ;;
  4) result="not proved: the job, a library or the reference is refused" ;;
  *) result="not proved: the check could not run" ;;
esac
figures=$(python3 - "$work/report.json" 2> /dev/null <<'EOF' || echo "no report"
import json, sys
report = json.load(open(sys.argv[1]))
compared = report["comparison"]["compare_points_compared"]
first = [d["golden"] for d in report["comparison"]["differences"]][:1]
print(f"{compared} points, {report['resources']['wall_s']:.0f} s" + (f", first difference at {first[0]}" if first else ""))
EOF
)
echo "equivalence $level $stage: $result (status $status), $figures" | tee "$work/summary.txt"
exit $status
