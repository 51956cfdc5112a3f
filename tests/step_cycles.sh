#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=${STEP_BUILD:-build/census/steps}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# SOURCES
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
models=(
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  tb/models/sg13g2_slgcp_1.sv
)

# BUILD
# The locked testbench is built as tests/run_bench.sh builds it, with the probe bound into the
# top level.
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --x-assign unique --x-initial unique \
  -CFLAGS -O1 --top-module belper_fpe_tb --Mdir "$build/obj" -o bench \
  "${rtl[@]}" "${models[@]}" "${bench[@]}" tests/step_probe.sv > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# WORKLOAD RUN
log="$build/workload.log"
timeout 600 "$build/obj/bench" +test=workload +period_ns=6.25 > "$log" 2>&1 || true
grep -q "^BENCH PASS" "$log" || { grep -m 3 "BENCH FAIL\|Error" "$log"; echo "workload run failed, see $log"; exit 1; }

# STEPS
timeout 60 python3 - "$log" "$build/steps.txt" <<'PYTHON'
import re
import sys

log_name, table_name = sys.argv[1:3]


def states(file_name, type_name):
    text = open(file_name).read()
    body = re.search(r"typedef enum logic \[\d+:0\] \{([^}]*)\}\s*" + type_name + ";", text).group(1)
    return [name.strip() for name in body.split(",")]


sequence_names = states("rtl/fpe_ctrl.sv", "sequence_state_t")
cov_names = states("rtl/fpe_cov.sv", "state_t")
root_names = states("rtl/fpe_root.sv", "state_t")

procedures = []
bench_latency = {}
last_tone = None
counters = {}
solving = -1
sequence = "SEQ_IDLE"


def nth(event):
    index = counters.get(event, 0)
    counters[event] = index + 1
    return procedures[index]


for line in open(log_name):
    found = re.match(r"procedure (\d+) status (\d+): result valid (\d+) cycles", line)
    if found:
        bench_latency[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
        continue
    if not line.startswith("STEP "):
        continue
    words = line.split()
    cycle = int(words[1])
    event = words[2]
    if event == "tone":
        last_tone = cycle
    elif event == "end_word":
        procedures.append({"last_tone": last_tone, "end_word": cycle, "collisions": 0})
        last_tone = None
    elif event in ("end_take", "end_drained", "report_take", "result_valid"):
        nth(event)[event] = cycle
    elif event == "sequence":
        name = sequence_names[int(words[3])]
        if sequence == "SEQ_IDLE" and name != "SEQ_IDLE":
            solving += 1
            procedures[solving]["solve_take"] = cycle
        sequence = name
    elif event in ("cov", "root"):
        names = cov_names if event == "cov" else root_names
        procedures[solving].setdefault(event + "_" + names[int(words[3])], cycle)
    elif event == "collision":
        procedures[solving]["collisions"] += 1
    else:
        procedures[solving].setdefault(event, cycle)


def span(record, start, end):
    if record.get(start) is None or record.get(end) is None:
        return None
    return record[end] - record[start]


steps = [
    ("ingest drain and slot hand-over", "last_tone", "cov_start"),
    ("  last tone to end word", "last_tone", "end_word"),
    ("  end word to last product write", "end_word", "end_drained"),
    ("  slot hand-over to covariance start", "end_drained", "cov_start"),
    ("covariance, normalization and load", "cov_start", "cov_done"),
    ("  pass A, lags 0, 1, 4, 7 (PASS_A)", "cov_PASS_A", "cov_TRACE"),
    ("  trace and shift (TRACE)", "cov_TRACE", "cov_LOAD_A"),
    ("  load of pass A (LOAD_A)", "cov_LOAD_A", "cov_PASS_B"),
    ("  pass B, lags 2, 3, 5, 6 (PASS_B)", "cov_PASS_B", "cov_LOAD_B"),
    ("  load of pass B (LOAD_B, FINISH)", "cov_LOAD_B", "cov_done"),
    ("hand-over to the solver", "cov_done", "solve_start"),
    ("Jacobi sweeps", "solve_start", "solve_done"),
    ("start of the rooting engine", "solve_done", "root_CHOOSE"),
    ("eigenvalue choice (CHOOSE)", "root_CHOOSE", "root_SUMS"),
    ("noise-projector sums (SUMS, DRAIN)", "root_SUMS", "root_NEWTON"),
    ("Newton (NEWTON, FINISH)", "root_NEWTON", "root_done"),
    ("selection, distance and phase tail", "root_done", "sel_done"),
    ("result word to the port", "sel_done", "result_valid"),
    ("total, last tone to result word", "last_tone", "result_valid"),
]

status = 0
columns = []
for index, record in enumerate(procedures):
    if record.get("result_valid") is None or record.get("last_tone") is None:
        continue
    total = span(record, "last_tone", "result_valid")
    bench = bench_latency.get(index)
    if bench is None or bench[1] != total:
        print(f"FAIL procedure {index}: probe total {total}, bench {bench}")
        status = 1
    columns.append((index, bench[0] if bench else None, record))

figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", open(log_name).read(), re.MULTILINE))
solved = [(span(record, "last_tone", "result_valid"), index) for index, code, record in columns if code == 0]
if not solved:
    print("FAIL no solved procedure was timed")
    status = 1
elif max(solved)[0] != int(figures.get("solve_cycles", -1)):
    print(f"FAIL worst probe total {max(solved)[0]}, bench solve_cycles {figures.get('solve_cycles')}")
    status = 1
else:
    print(f"worst procedure {max(solved)[1]}: {max(solved)[0]} cycles")

with open(table_name, "w") as table:
    header = "step".ljust(40) + "".join(f"  proc {index} (st {code})".rjust(17) for index, code, _ in columns)
    table.write(header + "\n")
    for name, start, end in steps:
        cells = []
        for _, _, record in columns:
            value = span(record, start, end)
            cells.append(("-" if value is None else str(value)).rjust(17))
        table.write(name.ljust(40) + "".join(cells) + "\n")
    table.write("denied covariance reads".ljust(40)
                + "".join(str(record["collisions"]).rjust(17) for _, _, record in columns) + "\n")
print(open(table_name).read())
for line in open(log_name):
    if line.startswith("FIGURE"):
        print(line.rstrip())
sys.exit(status)
PYTHON
