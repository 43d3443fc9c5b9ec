#!/bin/bash
# usage: tests/fma/run.sh [RANDOM_COUNT] [SEED]
set -u

count=${1:-2000000}
seed=${2:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${FMA_BENCH_DIR:-$root/build/fma/bench}
mkdir -p "$out"

passed=0
failed=0

tally() {
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  if [ -z "$line" ]; then
    echo "$2: no result line, counted as failed"
    failed=$((failed + 1))
    return
  fi
  echo "$2: $line"
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

sources=("$root"/rtl/fma/*.sv "$root/rtl/common/tsu_clock_gate.sv" "$root/tb/cells/ICGx2_ASAP7_75t_R.sv")

# compressor proofs
"$here/prove_compressors.sh" > "$out/proofs.log" 2>&1
proofs=$?
cat "$out/proofs.log"
if [ $proofs -ne 0 ]; then
  failed=$((failed + 1))
fi

# window scheme against the exact model, and each placement bound seen to fail
python3 "$here/check_scheme.py" --count 60000 --seed "$seed" --bounds > "$out/scheme.log" 2>&1
tally "$out/scheme.log" "window scheme"

# vectors
python3 "$here/gen_vectors.py" --directed --count "$count" --seed "$seed" --jobs 4 --out "$out/vectors.txt" \
  || failed=$((failed + 1))

# Verilator bench, two stall mixes
verilator --cc --exe --build -j 4 -O3 -Wno-fatal -Wno-UNUSEDSIGNAL --Mdir "$out/obj" --top-module tsu_fma \
  -o tsu_fma_bench "${sources[@]}" "$here/tsu_fma_bench.cpp" > "$out/verilator_build.log" 2>&1 \
  || { echo "Verilator build failed, see $out/verilator_build.log"; failed=$((failed + 1)); }

"$out/obj/tsu_fma_bench" "$out/vectors.txt" "$seed" 75 85 > "$out/bench_stalls.log" 2>&1
tally "$out/bench_stalls.log" "Verilator, advance 75%"
"$out/obj/tsu_fma_bench" "$out/vectors.txt" "$((seed + 1))" 100 100 > "$out/bench_full_rate.log" 2>&1
tally "$out/bench_full_rate.log" "Verilator, full rate"
grep -h MISMATCH "$out"/bench_*.log | head -20

# adder and normalizer alone, on row pairs that the tree may or may not produce
python3 "$here/gen_normalize_vectors.py" --count 200000 --seed "$seed" --out "$out/normalize_vectors.txt" \
  || failed=$((failed + 1))
verilator --cc --exe --build -j 4 -O3 -Wno-fatal -Wno-UNUSEDSIGNAL --Mdir "$out/normalize_obj" \
  --top-module normalize_harness -o normalize_bench "$here/normalize_harness.sv" "$root/rtl/fma/tsu_fma_add.sv" \
  "$root/rtl/fma/tsu_fma_lza.sv" "$root/rtl/fma/tsu_fma_leading_one.sv" "$root/rtl/fma/tsu_fma_normalize.sv" \
  "$root/rtl/fma/tsu_fma_normalize_exponent.sv" "$here/normalize_bench.cpp" > "$out/normalize_build.log" 2>&1 \
  || { echo "Verilator build failed, see $out/normalize_build.log"; failed=$((failed + 1)); }
"$out/normalize_obj/normalize_bench" "$out/normalize_vectors.txt" > "$out/normalize.log" 2>&1
tally "$out/normalize.log" "adder and normalizer"

# four-state run in the simulator
head -n 3000 "$out/vectors.txt" > "$out/xcheck_vectors.txt"
printf '%s\n' "$here/tsu_fma_xcheck_tb.sv" "${sources[@]}" > "$out/xcheck.f"
"$root/tools/fma_fourstate.sh" "$out/xcheck.f" "$seed" "$out/xcheck_vectors.txt" > "$out/xcheck.log" 2>&1
tally "$out/xcheck.log" "four-state simulator"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
