#!/usr/bin/env bash
# Usage: tests/unit/root/run.sh [--break] [COUNT] [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_root
cd "$root"

breaking=()
if [ "${1:-}" = "--break" ]; then
  breaking=(--break)
  shift
fi
count=${1:-9}
seed=${2:-1}
mkdir -p "$build"

# VECTORS
python3 -m model.vectors root "$count" "$seed" "$build/model_root.txt"
python3 -m model.vectors select "$count" "$seed" "$build/model_select.txt"
python3 tests/unit/root/vectors.py "$build/vectors.txt" --count "$count" --seed "$seed" "${breaking[@]}" \
  --model-root "$build/model_root.txt" --model-select "$build/model_select.txt" > "$build/vectors.log"

# SOURCES
cat > "$build/files.f" <<LIST
$root/rtl/fpe_pkg.sv
$root/rtl/fpe_clock_gate.sv
$root/tb/models/sg13g2_slgcp_1.sv
$root/rtl/fpe_root_cmac.sv
$root/rtl/fpe_root_divider.sv
$root/rtl/fpe_root.sv
$root/rtl/fpe_select.sv
$root/tests/unit/root/root_tb.sv
LIST

# SIMULATION
# The team's simulator runs through tools/simulate where that wrapper exists. Verilator,
# which also runs the top-level bench, builds the same testbench otherwise.
status=0
if [ -x "$root/tools/simulate" ]; then
  echo "simulator: tools/simulate"
  timeout 900 "$root/tools/simulate" root_tb "$seed" "$build/files.f" \
    +vectors="$build/vectors.txt" > "$build/run.log" 2>&1 || status=$?
else
  echo "simulator: verilator"
  timeout 900 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module root_tb --Mdir "$build/obj" -o root_tb -f "$build/files.f" > "$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    exit 1
  }
  timeout 900 "$build/obj/root_tb" +vectors="$build/vectors.txt" > "$build/run.log" 2>&1 || status=$?
fi
grep -E "vector|cycles|passed|seed|selector|records|busy|unknown|Assertion|assert|Error|error" "$build/run.log" || true
exit $status
