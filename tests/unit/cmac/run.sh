#!/usr/bin/env bash
# Usage: tests/unit/cmac/run.sh [--verilator] [--break] [--mutant PART_STAGE_BOUND] [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_cmac
cd "$root"

simulator=four-state
breaking=()
mutant=
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) simulator=verilator; shift ;;
    --break) breaking=(--break); build=$build/break; shift ;;
    --mutant) mutant=$2; build=$build/mutant_$2; shift 2 ;;
    *) break ;;
  esac
done
seed=${1:-1}
mkdir -p "$build"

# VECTORS
python3 tests/unit/cmac/vectors.py "$build/vectors.txt" --seed "$seed" "${breaking[@]}" > "$build/vectors.log"
head -1 "$build/vectors.log"

# MUTANT COPY
# --mutant re_sum_low gives -1 where the real part saturates low at the addend, the change of
# sign-off's mutant 5. The other names move it to the other part, the product's saturation
# or the high bound. The copy is made under build/ and rtl/ is left as it is.
cmac=$root/rtl/fpe_root_cmac.sv
if [ -n "$mutant" ]; then
  IFS=_ read -r part stage bound <<< "$mutant"
  case "$bound" in
    low) condition="< -36'sh080000000" ;;
    high) condition="> 36'sh07FFFFFFF" ;;
    *) echo "unknown mutant $mutant"; exit 2 ;;
  esac
  case "$part $stage" in
    "re sum"|"im sum")
      pattern="sum_$part <= sat32(total_$part);"
      replacement="sum_$part <= (total_$part $condition) ? -32'sd1 : sat32(total_$part);" ;;
    "re product"|"im product")
      pattern="product_$part <= sat32(scaled_$part);"
      replacement="product_$part <= (scaled_$part $condition) ? -32'sd1 : sat32(scaled_$part);" ;;
    *) echo "unknown mutant $mutant"; exit 2 ;;
  esac
  cmac=$build/fpe_root_cmac.sv
  PATTERN=$pattern REPLACEMENT=$replacement python3 -c '
import os, sys
text = open(sys.argv[1]).read()
if text.count(os.environ["PATTERN"]) != 1:
    sys.exit("mutant pattern not found exactly once")
open(sys.argv[2], "w").write(text.replace(os.environ["PATTERN"], os.environ["REPLACEMENT"]))
' "$root/rtl/fpe_root_cmac.sv" "$cmac"
  echo "mutant $mutant: $(diff "$root/rtl/fpe_root_cmac.sv" "$cmac" | grep '^>' | sed 's/^> *//')"
fi

# The testbench goes first so that its timescale also covers the RTL.
sources=(
  "$root/tests/unit/cmac/cmac_tb.sv"
  "$root/rtl/fpe_clock_gate.sv"
  "$root/tb/models/sg13g2_slgcp_1.sv"
  "$cmac"
)

# SIMULATION
status=0
if [ "$simulator" = verilator ] || [ ! -x tools/simulate ]; then
  echo "simulator: verilator"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module cmac_tb --Mdir "$build/obj" -o cmac_tb "${sources[@]}" > "$build/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
  timeout 300 "$build/obj/cmac_tb" +vectors="$build/vectors.txt" > "$build/run.log" 2>&1 || status=$?
else
  echo "simulator: tools/simulate"
  printf '%s\n' "${sources[@]}" > "$build/files.f"
  timeout 300 tools/simulate cmac_tb "$seed" "$build/files.f" +vectors="$build/vectors.txt" \
    > "$build/run.log" 2>&1 || status=$?
fi

grep -E "MISMATCH|compared|passed|PASSED|FAILED|rror|annot|bad " "$build/run.log" | head -30 || true
exit $status
