#!/bin/bash
# Usage: tests/run_tone_tag_old.sh [--rtl FOLDER] [--netlist FILE]
set -euo pipefail

cd "$(dirname "$0")/.."
build=${OLD_BUILD:-build/tone_tag/old}
rtl_folder=rtl
netlist=build/flow/results/ihp-sg13g2/belper_fpe/eco/6_final.v
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_folder=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

# The patched bench of release 1.1 must fail on its new case with the design of 1.0, once on
# the RTL and once on the routed netlist. The run errors plays the case tone_tag after its
# own, so a pass here means the failure came from the new case alone.
bench=build/tone_tag/src/tb/belper_fpe_tb.sv
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)
for file in "$bench" "$netlist" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || { echo "TONE TAG OLD FAIL, missing $file"; exit 1; }
done
mkdir -p "$build"
mapfile -t rtl < <(python3 -c "import json
print('\n'.join(json.load(open('design.json'))['files']))" | sed "s|^rtl/|$rtl_folder/|")

# VERDICT
# A run passes this check only if the bench fails, and only after the new case was loaded.
judge() {
  local name=$1 log=$2
  local fail_line case_line
  fail_line=$(grep -n -m 1 "BENCH FAIL" "$log" | cut -d: -f1 || true)
  case_line=$(grep -n -m 1 "^case tone_tag:" "$log" | cut -d: -f1 || true)
  if [ -z "$fail_line" ]; then
    echo "$name: the bench did not fail"
    return 1
  fi
  if [ -z "$case_line" ] || [ "$fail_line" -lt "$case_line" ]; then
    echo "$name: the bench failed before the case tone_tag"
    return 1
  fi
  echo "$name: $(grep -m 1 "BENCH FAIL" "$log" | cut -c 1-160)"
}

# RTL
status=0
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --x-assign unique --x-initial unique \
  -CFLAGS -O1 --top-module belper_fpe_tb --Mdir "$build/rtl" -o bench \
  "${rtl[@]}" "${models[@]}" tb/models/sg13g2_slgcp_1.sv "$bench" > "$build/rtl_build.log" 2>&1 || {
  tail -20 "$build/rtl_build.log"
  echo "TONE TAG OLD FAIL, the RTL bench did not build"
  exit 1
}
"$build/rtl/bench" +test=errors +period_ns=6.25 > "$build/rtl_errors.log" 2>&1 || true
judge "RTL of $rtl_folder" "$build/rtl_errors.log" || status=1

# ROUTED NETLIST
# Zero delay, with the kit's cell models and scan held off as in the sign-off bench.
{
  echo "+define+FUNCTIONAL"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  printf '%s\n' "${models[@]}"
  echo "$netlist"
  echo "build/tone_tag/src/rtl/fpe_pkg.sv"
  echo "$bench"
} > "$build/netlist_files.f"
timeout 1800 tools/simulate_netlist belper_fpe_tb "$build/netlist_files.f" +test=errors +period_ns=6.25 \
  > "$build/netlist_errors.log" 2>&1 || true
judge "netlist $netlist" "$build/netlist_errors.log" || status=1

if [ $status -eq 0 ]; then
  echo "TONE TAG OLD PASS: the new case fails on the design of 1.0"
else
  echo "TONE TAG OLD FAIL"
fi
exit $status
