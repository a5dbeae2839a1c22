#!/bin/sh
# usage: tests/run_bench.sh [run ...]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
runs=${*:-"workload seam merges ids burst backpressure filter config apb_reset core_reset discard minres"}

mkdir -p "$build"
cd "$root"

rtl="rtl/hds_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/hds_pkg.sv$')"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -j 4 --top-module hds_tb -Mdir "$build/obj" \
  $rtl model/hds_model.sv tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/hds_tb.sv \
  -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" > "$build/verilate.log" 2>&1 ||
  { tail -20 "$build/verilate.log"; exit 1; }

status=0
for run in $runs; do
  start=$(date +%s.%N)
  "$build/obj/Vhds_tb" +test=$run +period_ns=6.667 > "$build/$run.log" 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$build/$run.log" | tail -1)
  printf '%-14s %6.1f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$last"
  grep -h '^FIGURE' "$build/$run.log" | sed 's/^/               /'
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
