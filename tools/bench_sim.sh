#!/usr/bin/env bash
# usage: tools/bench_sim.sh [--rtl DIR | --netlist FILE] [--out DIR] [--limit SECONDS] [run ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=rtl
netlist=
out=build/checks/bench_sim/runs
limit=300
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    *) break ;;
  esac
done
cd "$root"

# the runs and the clk_core period of the design file, as sign-off runs the bench
design_file=${DESIGN_JSON:-design_150.json}
[ -f "$design_file" ] || { echo "missing $design_file"; exit 1; }
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file") \
  || { echo "no clock period in $design_file"; exit 1; }
default_runs=$(python3 -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_file") \
  || { echo "no bench runs in $design_file"; exit 1; }
runs=${*:-$default_runs}

command -v poppy > /dev/null || { echo "poppy is not installed"; exit 1; }
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design="$rtl/hds_pkg.sv"
[ -n "$netlist" ] && design=$netlist
for file in "$design" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

# same sources and order as the Verilator build of the bench
rm -rf "$out"
mkdir -p "$out"
{
  if [ -n "$netlist" ]; then
    echo "$netlist"
  else
    echo "$rtl/hds_pkg.sv"
    ls "$rtl"/*.sv | grep -v '/hds_pkg\.sv$'
  fi
  echo model/hds_model.sv
  echo tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv
  echo tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
  echo tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
  echo tb/hds_tb.sv
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
} > "$out/files.f"

# The first run builds the image into the cache and the later runs load it. The cache starts empty on
# every call, because the simulator checks its sources only by their file status.
sim=(poppy sim --threads 4 --build-threads 4 --seed 1 --cache "$out/cache" -f "$out/files.f" --top hds_tb)

# a netlist has no timescale of its own, and its cells run without their delays
[ -n "$netlist" ] && sim+=(-nospecify --timescale 1ns/1ps)

status=0
for run in $runs; do
  start=$(date +%s%N)
  timeout -k 10 $limit "${sim[@]}" +test=$run +period_ns=$period > "$out/$run.log" 2> "$out/$run.err"
  code=$?
  end=$(date +%s%N)
  ms=$(( (end - start) / 1000000 ))

  last=$(grep -v '^- ' "$out/$run.log" | tail -1)
  if [ $code -eq 124 ] || [ $code -eq 137 ]; then
    last="timed out after $limit s"
  elif [ $code -ne 0 ] && [ ! -s "$out/$run.log" ]; then
    last="exit $code: $(tail -1 "$out/$run.err")"
  elif [ $code -ne 0 ]; then
    last="$last (exit $code)"
  fi
  printf '%-14s %4d.%d s  %s\n' "$run" $((ms / 1000)) $((ms % 1000 / 100)) "$last"

  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    status=1
    grep -m1 '^ERROR' "$out/$run.log" | sed 's/^/               /'
    echo "               log: $out/$run.log, command: ${sim[*]} +test=$run +period_ns=$period"
  fi
done
exit $status
