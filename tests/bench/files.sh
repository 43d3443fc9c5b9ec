# source list of the testbench build, package first; BENCH_RTL replaces the design sources
rtl_files() {
  if [ -n "${BENCH_RTL:-}" ]; then
    echo rtl/common/tsu_pkg.sv $BENCH_RTL
    return
  fi
  echo rtl/common/tsu_pkg.sv
  ls rtl/common/*.sv rtl/fma/*.sv rtl/tile/*.sv rtl/top/*.sv 2>/dev/null | grep -v '/tsu_pkg.sv$' || true
  ls tb/cells/*.sv
}
