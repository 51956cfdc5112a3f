#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_solver
cd "$root"

# --break spoils one expected eigenvalue. --break-table RULE runs on a round table broken by
# the generator (for example role: one swapped operation keeps its invert flag). --mutant
# NAME runs on a copy of the register file under build/ with one fault:
#   late_choice   the bus choice of a part that both lanes write comes a cycle late
#   no_identity   V is not set to the identity at the start of the solve
#   port_early    the read port picks its port and role a cycle early
breaking=()
table_rule=
mutant=
case "${1:-}" in
  --break) breaking=(--break); build=$build/break; shift ;;
  --break-table) table_rule=$2; build=$build/break_$2; shift 2 ;;
  --mutant) mutant=$2; build=$build/mutant_$2; shift 2 ;;
esac
lanes_list=("$@")
if [ ${#lanes_list[@]} -eq 0 ]; then
  lanes_list=(4 3 2)
fi

mkdir -p "$build"
mrf=rtl/fpe_mrf.sv
if [ -n "$mutant" ]; then
  case "$mutant" in
    late_choice) pattern="[op_write_cycle(op) - 1];"; replacement="[op_write_cycle(op)];" ;;
    no_identity) pattern="identity <= {SIZE{clear_vectors}};"; replacement="identity <= '0;" ;;
    port_early) pattern="if (v_bus[1] == BUS_BITS'(number)) begin"; replacement="if (v_bus[0] == BUS_BITS'(number)) begin" ;;
    *) echo "unknown mutant $mutant"; exit 2 ;;
  esac
  mrf=$build/fpe_mrf.sv
  PATTERN=$pattern REPLACEMENT=$replacement python3 -c '
import os, sys
text = open(sys.argv[1]).read()
if text.count(os.environ["PATTERN"]) != 1:
    sys.exit("mutant pattern not found exactly once")
open(sys.argv[2], "w").write(text.replace(os.environ["PATTERN"], os.environ["REPLACEMENT"]))
' rtl/fpe_mrf.sv "$mrf"
  echo "mutant $mutant: $(diff rtl/fpe_mrf.sv "$mrf" | grep '^>' | sed 's/^> *//')"
fi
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
  table=rtl/fpe_sched_table.sv
  if [ -n "$table_rule" ]; then
    table=$work/fpe_sched_table.sv
    python3 -m model.schedule --break "$table_rule" --lanes "$lanes" --force --out "$table" > "$work/table.log" 2>&1 || true
    grep -E "^broke|hazard" "$work/table.log" | cut -c1-200
  fi

  sources=(
    "$work/fpe_pkg.sv"
    "$table"
    rtl/fpe_clock_gate.sv
    tb/models/sg13g2_slgcp_1.sv
    rtl/fpe_cordic.sv
    rtl/fpe_lane.sv
    rtl/fpe_sched.sv
    "$mrf"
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
    grep -E "RESULT|MISMATCH|Assertion|FIGURE|Error|error" "$work/run.log" | head -20 || true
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
      grep -E "RESULT|MISMATCH|ERROR|rror" "$work/sim_$start.log" | head -20 || true
      echo "LANES $lanes, $start start: FAILED"
      status=1
    fi
  done
done

exit $status
