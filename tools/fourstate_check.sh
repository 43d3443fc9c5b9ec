#!/bin/bash
# usage: tools/fourstate_check.sh [RUN ...]; RUN is tile_rtl, top_rtl, tile_synth or top_synth, every one by default
set -euo pipefail
cd "$(dirname "$0")/.."
. tests/bench/files.sh

build=${FOURSTATE_BUILD:-build/fourstate}
tile_netlist=${FOURSTATE_TILE_NETLIST:-build/tile/synth.v}
top_netlist=${FOURSTATE_TOP_NETLIST:-build/top/synth.v}
models=${FLOW_HOME:?}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=(tile_rtl top_rtl tile_synth top_synth)
fi

# the kit's models, for every threshold flavour
python3 tests/cell_models.py "$build/cells.v" "$models"/asap7sc7p5t_*.v "$models/empty.v"

status=0
for run in "${runs[@]}"; do
  dir="$build/$run"
  mkdir -p "$dir"
  level=${run%%_*}
  options=()
  case $run in
    tile_rtl) rtl_files | tr ' ' '\n' | grep -v '^rtl/top/' > "$dir/files.f" ;;
    top_rtl) rtl_files | tr ' ' '\n' > "$dir/files.f" ;;
    tile_synth) printf '%s\n' "$tile_netlist" "$build/cells.v" > "$dir/files.f"; options=(-nospecify) ;;
    top_synth) printf '%s\n' "$top_netlist" "$tile_netlist" "$build/cells.v" > "$dir/files.f"; options=(-nospecify) ;;
    *) echo "unknown run $run"; exit 2 ;;
  esac
  echo "tests/fourstate/tsu_fourstate_${level}_tb.sv" >> "$dir/files.f"

  # a random start state in place of unknowns, for probes: FOURSTATE_RANDOM=SEED
  if [ -n "${FOURSTATE_RANDOM:-}" ]; then
    options+=(--two-state=random:"$FOURSTATE_RANDOM" --two-state-module "tsu_$level")
  fi

  missing=$(grep -v '^$' "$dir/files.f" | while read -r file; do [ -f "$file" ] || echo "$file"; done)
  start=$(date +%s.%N)
  if [ -n "$missing" ]; then
    echo "FOURSTATE FAIL: missing $missing" > "$dir/run.log"
  else
    poppy sim -f "$dir/files.f" --top "tsu_fourstate_${level}_tb" "${options[@]}" --build-threads 4 --threads 1 \
      --cache "$dir/cache" ${FOURSTATE_PLUSARGS:-} > "$dir/run.log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep '^FOURSTATE' "$dir/run.log" | tail -1 || true)
  [ "$verdict" = "FOURSTATE PASS" ] || status=1
  printf '%-12s %7.2f s  %s\n' "$run" "$seconds" "${verdict:-no verdict: $(tail -1 "$dir/run.log")}"
  grep -E '^(resets|pa_ready|no credit|[0-9]+ triangles)' "$dir/run.log" | sed 's/^/    /' || true
done
exit $status
