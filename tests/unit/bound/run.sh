#!/usr/bin/env bash
# Usage: tests/unit/bound/run.sh [--rtl FOLDER] [--lanes "4 2"] [--case FOLDER ...] [--build-only]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BOUND_BUILD:-build/unit_bound}
source_rtl=rtl
lane_counts="4 2"
case_folders=()
build_only=0
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) source_rtl=$2; shift 2 ;;
    --lanes) lane_counts=$2; shift 2 ;;
    --case) case_folders+=("$2"); shift 2 ;;
    --build-only) build_only=1; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
if [ ${#case_folders[@]} -eq 0 ]; then
  case_folders=(tests/cases/cov_bursts tests/cases/cov_runs)
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

failed=0
for lanes in $lane_counts; do
  work=$build/lanes$lanes
  mkdir -p "$work"

  # RTL COPY
  # The lane count is set on a copy, so rtl/ keeps the delivered count.
  rm -rf "$work/rtl"
  mkdir -p "$work/rtl"
  cp "$source_rtl"/*.sv "$work/rtl/"
  sed -i -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$work/rtl/fpe_pkg.sv"
  if ! grep -q "localparam int LANES = $lanes;" "$work/rtl/fpe_pkg.sv"; then
    echo "LANES = $lanes: no LANES parameter to set in $source_rtl/fpe_pkg.sv"
    failed=1
    continue
  fi
  sources=()
  for file in "${files[@]}"; do
    sources+=("$work/rtl/$(basename "$file")")
  done

  # BUILD
  verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --x-assign unique --x-initial unique \
    -CFLAGS -O1 --top-module bound_tb --Mdir "$work/obj" -o bound \
    "${sources[@]}" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.sv \
    tests/unit/bound/bound_tb.sv > "$work/build.log" 2>&1 || {
    grep -m 5 '%Error' "$work/build.log" || tail -20 "$work/build.log"
    echo "LANES = $lanes: build failed, see $work/build.log"
    failed=1
    continue
  }
  if [ "$build_only" = 1 ]; then
    continue
  fi

  # RUN
  for case_folder in "${case_folders[@]}"; do
    name=$(basename "$case_folder")
    log=$work/$name.log
    "$work/obj/bound" "+dir=$case_folder" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1 || true
    grep -E '^(CHECK|SOLVE|ERROR)|%Error' "$log" | head -20
    # An assertion of any unit fails the run too.
    if grep -q '^BOUND PASS' "$log" && ! grep -q '%Error' "$log"; then
      echo "LANES = $lanes, $name: BOUND PASS"
    else
      echo "LANES = $lanes, $name: BOUND FAIL, see $log"
      failed=1
    fi
  done
done
exit $failed
