#!/bin/bash
# usage: tests/fma/prove_compressors.sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/fma/formal
mkdir -p "$out"
failures=0

prove() {
  local name=$1
  local directory=$2
  local sby_file=$3
  local expect=$4
  local assertion=$5
  (cd "$directory" && sby -f -d "$out/$name" "$sby_file") > "$out/$name.log" 2>&1
  if [ "$expect" = pass ]; then
    if grep -q "DONE (PASS, rc=0)" "$out/$name.log" && grep -q "Checking assertions" "$out/$name.log"; then
      echo "proof $name: PASS"
    else
      echo "proof $name: expected PASS, see $out/$name.log"
      failures=$((failures + 1))
    fi
  else
    if grep -q "DONE (FAIL" "$out/$name.log" && grep -q "Assert failed in .*: $assertion" "$out/$name.log"; then
      echo "proof $name: FAIL on $assertion as expected"
    else
      echo "proof $name: expected FAIL on $assertion, see $out/$name.log"
      failures=$((failures + 1))
    fi
  fi
}

for kind in 4to2 5to2; do
  prove "compressor_$kind" "$here/formal" "compressor_$kind.sby" pass ""
done

# a broken copy must fail on the named assertion, the lateral ones keep the
# counting identity and let a carry input reach a sideways carry
broken() {
  local name=$1
  local kind=$2
  local edit=$3
  local assertion=$4
  local directory=$out/broken_$name
  mkdir -p "$directory"
  sed -E "$edit" "$root/rtl/fma/tsu_compressor_$kind.sv" > "$directory/tsu_compressor_$kind.sv"
  cp "$here/formal/compressor_${kind}_check.sv" "$directory/"
  sed "s#^.*rtl/fma/tsu_compressor_$kind.sv#tsu_compressor_$kind.sv#" "$here/formal/compressor_$kind.sby" > "$directory/check.sby"
  if cmp -s "$directory/tsu_compressor_$kind.sv" "$root/rtl/fma/tsu_compressor_$kind.sv"; then
    echo "proof broken_$name: edit did not apply"
    failures=$((failures + 1))
    return
  fi
  prove "broken_${name}_run" "$directory" check.sby fail "$assertion"
}

broken 4to2_identity 4to2 's/assign carry_out = first_xor \? x3 : x1;/assign carry_out = first_xor ? x1 : x3;/' identity
broken 4to2_lateral 4to2 's/\bx3\b/SWAP/g; s/\bcarry_in\b/x3/g; s/SWAP/carry_in/g' lateral
broken 5to2_identity 5to2 's/assign carry_out2 = second_xor \? first_sum : x4;/assign carry_out2 = second_xor ? x4 : first_sum;/' identity
broken 5to2_lateral 5to2 's/\bx5\b/SWAP/g; s/\bcarry_in1\b/x5/g; s/SWAP/carry_in1/g' lateral2

echo "compressor proofs: $failures unexpected results"
[ "$failures" -eq 0 ]
