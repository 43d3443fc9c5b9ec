#!/bin/bash
# usage: tests/bench/run_verilator.sh ['+test=NAME +seed=N' ...]; with no argument every run in runs.txt
set -euo pipefail
cd "$(dirname "$0")/../.."
. tests/bench/files.sh

build=${BENCH_BUILD:-build/bench/verilator}
period=${PERIOD_NS:-0.694}
mkdir -p "$build"

verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tsu_tb \
  -Mdir "$build" -o tsu_tb $(rtl_files) tb/tsu_tb.sv > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  exit 1
}

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < tests/bench/runs.txt
fi

status=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  "$build/tsu_tb" +verilator+seed+${BENCH_SEED:-1} +verilator+rand+reset+${BENCH_RAND_RESET:-2} $run ${BENCH_PLUSARGS:-} +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  last=$(grep -v '^- ' "$log" | tail -1)
  [ "$last" = "BENCH PASS" ] || status=1
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict: $last}"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'all runs %.2f s\n' "$total"
exit $status
