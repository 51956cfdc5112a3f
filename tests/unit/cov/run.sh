#!/usr/bin/env bash
# Usage: tests/unit/cov/run.sh [--verilator] [--break] [--depth N]... [--mutant NAME | --mutants] [COUNT] [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${COV_BUILD:-$root/build/unit_cov}
cd "$root"

simulator=four-state
breaking=()
mutant=
mutants=0
depths=()
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --verilator) simulator=verilator; options+=("$1"); shift ;;
    --break) breaking=(--break); options+=("$1"); shift ;;
    --depth) depths+=("$2"); shift 2 ;;
    --mutant) mutant=$2; options+=("$1" "$2"); shift 2 ;;
    --mutants) mutants=1; options+=("$1"); shift ;;
    *) break ;;
  esac
done

# PREFETCH DEPTHS
# Without --depth the test takes the design's depth, and the mutants take 19 words, where a
# run of refused reads must cost nothing. Each depth has a build folder of its own.
if [ "$mutants" = 1 ] && [ ${#depths[@]} -eq 0 ]; then
  depths=(19)
fi
if [ ${#depths[@]} -gt 1 ]; then
  status=0
  for depth in "${depths[@]}"; do
    echo "prefetch depth $depth"
    "$0" "${options[@]}" --depth "$depth" "$@" || status=1
  done
  exit $status
fi
parameters=()
if [ ${#depths[@]} -eq 1 ]; then
  build=$build/depth${depths[0]}
  parameters=(-GPREFETCH_DEPTH="${depths[0]}")
fi

# MUTANTS
# Every broken copy must fail on some vector. A copy that cannot be built or run counts as a
# survivor, not as caught.
if [ "$mutants" = 1 ]; then
  mkdir -p "$build"
  survivors=0
  for name in $(python3 tests/unit/cov/mutants.py --list); do
    log=$build/mutant_$name.log
    "$0" --mutant "$name" --depth "${depths[0]}" "${1:-12}" "${2:-1}" > "$log" 2>&1 || true
    if grep -qE "^[0-9]+ passed, [1-9][0-9]* failed" "$log"; then
      echo "mutant $name caught: $(grep -E "^[0-9]+ passed" "$log")"
    else
      echo "mutant $name not caught, see $log"
      survivors=$((survivors + 1))
    fi
  done
  exit $((survivors != 0))
fi
count=${1:-60}
seed=${2:-1}
mkdir -p "$build"

# VECTORS
python3 -m model.vectors cov "$count" "$seed" "$build/model_vectors.txt"
python3 tests/unit/cov/vectors.py "$build/edge_vectors.txt" --seed "$seed" "${breaking[@]}"
cat "$build/edge_vectors.txt" "$build/model_vectors.txt" > "$build/vectors.txt"

# BROKEN COPIES
# --mutant NAME runs the test on a copy of the RTL with one known fault, which must fail.
rtl=$root/rtl
if [ -n "$mutant" ]; then
  rtl=$build/mutant_$mutant
  mkdir -p "$rtl"
  cp "$root"/rtl/fpe_cov*.sv "$rtl"/
  python3 tests/unit/cov/mutants.py "$mutant" "$rtl"
fi

sources=(
  "$root/rtl/fpe_pkg.sv"
  "$root/rtl/fpe_clock_gate.sv"
  "$root/tb/models/sg13g2_slgcp_1.sv"
  "$rtl/fpe_cov_column.sv"
  "$rtl/fpe_cov_mul.sv"
  "$rtl/fpe_cov_norm.sv"
  "$rtl/fpe_cov.sv"
  "$root/tests/unit/cov/cov_tb.sv"
)

# SIMULATION
status=0
if [ "$simulator" = verilator ]; then
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style "${parameters[@]}" \
    --top-module cov_tb --Mdir "$build/obj" -o cov_tb "${sources[@]}" > "$build/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
  timeout 900 "$build/obj/cov_tb" +verilator+seed+"$seed" +vectors="$build/vectors.txt" \
    > "$build/run.log" 2>&1 || status=$?
else
  printf '%s\n' "${sources[@]}" > "$build/files.f"
  timeout 900 tools/simulate cov_tb "$seed" "$build/files.f" "${parameters[@]}" \
    +vectors="$build/vectors.txt" > "$build/run.log" 2>&1 || status=$?
fi

grep -E "FAIL|PROTOCOL|entry|ssert|rror|worst|passed" "$build/run.log" || true
exit $status
