#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_solver
cd "$root"

breaking=()
if [ "${1:-}" = "--break" ]; then
  breaking=(--break)
  build=$build/break
  shift
fi
lanes_list=("$@")
if [ ${#lanes_list[@]} -eq 0 ]; then
  lanes_list=(4 3 2)
fi

mkdir -p "$build"
python3 -m model.schedule --check-only > "$build/schedule.log"
grep -E "round|Jacobi" "$build/schedule.log"
python3 tests/unit/solver/vectors.py "$build/sweeps.hex" --count 6 --seed 11 "${breaking[@]}"
python3 -m model.vectors jacobi 6 5 "$build/model.hex"
cat "$build/sweeps.hex" "$build/model.hex" > "$build/vectors.hex"

status=0
for lanes in "${lanes_list[@]}"; do
  work=$build/lanes$lanes
  mkdir -p "$work"

  # The lane count is a package constant, so each build compiles its own copy of the package.
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" rtl/fpe_pkg.sv > "$work/fpe_pkg.sv"

  sources=(
    "$work/fpe_pkg.sv"
    rtl/fpe_sched_table.sv
    rtl/fpe_clock_gate.sv
    tb/models/sg13g2_slgcp_1.sv
    rtl/fpe_cordic.sv
    rtl/fpe_lane.sv
    rtl/fpe_sched.sv
    rtl/fpe_mrf.sv
    rtl/fpe_solver.sv
    tests/unit/solver/solver_tb.sv
  )

  verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-TICKCOUNT \
    --top-module solver_tb --Mdir "$work/obj" -o solver_tb "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; exit 1; }

  if timeout 900 "$work/obj/solver_tb" +vectors="$build/vectors.hex" > "$work/run.log" 2>&1 \
     && grep -q "RESULT PASS" "$work/run.log"; then
    grep -E "FIGURE|RESULT" "$work/run.log"
  else
    grep -E "RESULT|MISMATCH|Assertion|FIGURE|Error|error" "$work/run.log" | head -20
    echo "LANES $lanes: FAILED in Verilator"
    status=1
  fi

  # Four-state run, then a run from a random start state of the solver's flops
  printf '%s\n' "${sources[@]}" > "$work/files.f"
  for start in four-state random; do
    options=()
    if [ "$start" = random ]; then
      options=(--random-start fpe_solver)
    fi
    if timeout 900 tools/simulate solver_tb "$lanes" "$work/files.f" "${options[@]}" \
         +vectors="$build/vectors.hex" > "$work/sim_$start.log" 2>&1 \
       && grep -q "RESULT PASS" "$work/sim_$start.log"; then
      echo "LANES $lanes, $start start: $(grep RESULT "$work/sim_$start.log")"
    else
      grep -E "RESULT|MISMATCH|ERROR|rror" "$work/sim_$start.log" | head -20
      echo "LANES $lanes, $start start: FAILED"
      status=1
    fi
  done
done

exit $status
