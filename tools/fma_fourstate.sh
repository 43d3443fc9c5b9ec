#!/bin/bash
# usage: tools/fma_fourstate.sh FILES.f SEED VECTORS; the fused unit's four-state run, its log on stdout
set -euo pipefail
poppy sim -f "$1" --top tsu_fma_xcheck_tb --seed "$2" +vectors="$3"
