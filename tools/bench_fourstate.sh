#!/bin/bash
# usage: tools/bench_fourstate.sh ['+test=NAME +seed=N' ...]; four-state runs, every run in runs.txt by default
set -euo pipefail
cd "$(dirname "$0")/.."
. tests/bench/files.sh

build=${BENCH_BUILD:-build/bench/poppy}
period=${PERIOD_NS:-0.694}
mkdir -p "$build"
rtl_files | tr ' ' '\n' > "$build/files.f"
echo tb/tsu_tb.sv >> "$build/files.f"

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < tests/bench/runs.txt
fi

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  poppy sim -f "$build/files.f" --top tsu_tb --seed "${seed:-1}" --build-threads 4 --cache "$build/cache" \
    $run ${BENCH_PLUSARGS:-} +period_ns=$period > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  [ "$last" = "BENCH PASS" ] || status=1
  printf '%-28s %7.2f s  %s\n' "$name" "$seconds" "$last"
done
exit $status
