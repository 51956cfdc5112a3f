#!/usr/bin/env bash
# Usage: tests/unit/ingest/run.sh [--verilator] [--break] [--mutant NAME] [TONES] [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_ingest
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
tones=${1:-1000000}
seed=${2:-1}
mkdir -p "$build"

# VECTORS
python3 tests/unit/ingest/vectors.py "$build/vectors.txt" --tones "$tones" --seed "$seed" "${breaking[@]}"

# BROKEN COPY
# Each name plants one fault in a copy of the RTL under build/, and rtl/ is left as it is:
# round22 halves the rounding constant of the imaginary part, tie drops the -1 that turns
# the inverted real sum into a round half up, swap exchanges k2 and k3 in Pi - Pr, sum39
# wraps the imaginary sum to 39 bits, raw_hold loads the raw word only for tones of path 0,
# repeat writes a repeated tone again.
ingest=$root/rtl/fpe_ingest.sv
if [ -n "$mutant" ]; then
  case "$mutant" in
    round22)
      pattern="ROUND_IMAGINARY = -(40'sd1 <<< 23);"
      replacement="ROUND_IMAGINARY = -(40'sd1 <<< 22);" ;;
    tie)
      pattern="ROUND_REAL = -(40'sd1 <<< 23) - 40'sd1;"
      replacement="ROUND_REAL = -(40'sd1 <<< 23);" ;;
    swap)
      pattern="d_difference <= c_k3 - 24'(c_k2);"
      replacement="d_difference <= 24'(c_k2) - c_k3;" ;;
    sum39)
      pattern="assign e_imaginary = 41'(e_first) - 41'(e_third);"
      replacement="assign e_imaginary = 41'(\$signed(39'(41'(e_first) - 41'(e_third))));" ;;
    raw_hold)
      pattern="a_word <= tone_word;"
      replacement="if (tone_path == 2'd0) a_word <= tone_word;" ;;
    repeat)
      pattern="assign new_tone = tone_take && !repeat_tone;"
      replacement="assign new_tone = tone_take;" ;;
    *) echo "unknown mutant $mutant"; exit 2 ;;
  esac
  ingest=$build/fpe_ingest.sv
  PATTERN=$pattern REPLACEMENT=$replacement python3 -c '
import os, sys
text = open(sys.argv[1]).read()
if text.count(os.environ["PATTERN"]) != 1:
    sys.exit("mutant pattern not found exactly once")
open(sys.argv[2], "w").write(text.replace(os.environ["PATTERN"], os.environ["REPLACEMENT"]))
' "$root/rtl/fpe_ingest.sv" "$ingest"
  echo "mutant $mutant: $(diff "$root/rtl/fpe_ingest.sv" "$ingest" | grep '^>' | sed 's/^> *//')"
fi

sources=(
  "$root/tests/unit/ingest/ingest_tb.sv"
  "$root/rtl/fpe_pkg.sv"
  "$ingest"
)

# SIMULATION
status=0
if [ "$simulator" = verilator ]; then
  echo "simulator: verilator"
  verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ingest_tb --Mdir "$build/obj" -o ingest_tb "${sources[@]}" > "$build/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
  timeout 900 "$build/obj/ingest_tb" +vectors="$build/vectors.txt" > "$build/run.log" 2>&1 || status=$?
else
  echo "simulator: tools/simulate"
  printf '%s\n' "${sources[@]}" > "$build/files.f"
  timeout 900 tools/simulate ingest_tb "$seed" "$build/files.f" +vectors="$build/vectors.txt" \
    > "$build/run.log" 2>&1 || status=$?
fi

grep -E "MISMATCH|compared|PASSED|FAILED|rror|annot" "$build/run.log" | head -30 || true
exit $status
