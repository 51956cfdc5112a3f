import argparse
import re
import sys
from pathlib import Path

SIZE = 8
PAIRS = 4
ROUNDS = SIZE - 1
FOLLOWERS = 3
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "fpe_pkg.sv"
# Register stages of a lane, input and output registers included. The design package must
# carry the same number, and at most MAX_LANE_LATENCY.
LANE_LATENCY = 13
MAX_LANE_LATENCY = 15
LANE_OPTIONS = (2, 3, 4)
MAX_SWEEPS = 8
PHI = 0
TH = 1
INVERT_NEVER = 0
INVERT_ALWAYS = 1
INVERT_SIGMA = 2
LOAD_ENTRIES = 36
LOAD_DELAY = 2
PAIR_DELAY = 1
PERMUTE_DELAY = 2
STEPS = ("S1", "S2", "S3", "S4")

# Every lane operand, leader and follower, is read from the register file READ_DELAY
# cycles before it reaches the lane, because it is registered beside the read multiplexer.
# An operation's cycle is the one in which its operands are at the lane inputs.
READ_DELAY = 1

# Leader pass offsets from the phase pass. Each next operand is formed in a register
# from the previous lane output, so a pass starts one cycle after the output it needs.
# The leader select is registered from the round token one cycle ahead of its read.
# The new diagonal is written in the cycle after the half-angle pass starts.
MAGNITUDE_OFFSET = LANE_LATENCY + 1
HALF_ANGLE_OFFSET = 2 * (LANE_LATENCY + 1)
LEADER_TOKEN = READ_DELAY + 1
DIAG_WRITE_OFFSET = HALF_ANGLE_OFFSET + PAIR_DELAY

# A follower's read strobe is registered twice from the round token, once in the
# scheduler and once beside the multiplexer it steers.
ISSUE_TOKEN = READ_DELAY + 2

DIAG_PARTS = SIZE
UPPER_PAIRS = [(s, t) for s in range(SIZE) for t in range(s + 1, SIZE)]
PARTS = DIAG_PARTS + 2 * len(UPPER_PAIRS) + 2 * SIZE * SIZE


class HazardError(Exception):
    """The round table breaks an ordering or resource rule."""


def upper_part(s, t, imag):
    return DIAG_PARTS + 2 * UPPER_PAIRS.index((s, t)) + imag


def v_part(r, s, imag):
    return DIAG_PARTS + 2 * len(UPPER_PAIRS) + 2 * (r * SIZE + s) + imag


def part_name(part):
    if part < DIAG_PARTS:
        return f"a[{part}]"
    if part < DIAG_PARTS + 2 * len(UPPER_PAIRS):
        s, t = UPPER_PAIRS[(part - DIAG_PARTS) // 2]
        return f"a[{s}][{t}].{'im' if part % 2 else 're'}"
    index = (part - DIAG_PARTS - 2 * len(UPPER_PAIRS)) // 2
    return f"V[{index // SIZE}][{index % SIZE}].{'im' if part % 2 else 're'}"


class Operation:
    def __init__(self, step, pair, kind, invert, x_part, y_part):
        self.step = step
        self.pair = pair
        self.kind = kind
        self.invert = invert
        self.x_part = x_part
        self.y_part = y_part
        self.cycle = None
        self.lane = None
        self.port = None

    def name(self):
        return f"{STEPS[self.step]} pair {self.pair} ({part_name(self.x_part)}, {part_name(self.y_part)})"


def operations():
    """Follower operations of one round in the binding step order."""
    ops = []

    # S1 column phase
    for col in range(PAIRS):
        q = 2 * col + 1
        for row in range(col):
            for r in (2 * row, 2 * row + 1):
                ops.append(Operation(0, col, PHI, INVERT_NEVER, upper_part(r, q, 0), upper_part(r, q, 1)))
        for r in range(SIZE):
            ops.append(Operation(0, col, PHI, INVERT_NEVER, v_part(r, q, 0), v_part(r, q, 1)))

    # S2 row phase
    for row in range(PAIRS):
        q = 2 * row + 1
        for c in range(q + 1, SIZE):
            ops.append(Operation(1, row, PHI, INVERT_ALWAYS, upper_part(q, c, 0), upper_part(q, c, 1)))

    # S3 column real
    for col in range(PAIRS):
        p, q = 2 * col, 2 * col + 1
        for row in range(col):
            for r in (2 * row, 2 * row + 1):
                for imag in (0, 1):
                    ops.append(Operation(2, col, TH, INVERT_SIGMA, upper_part(r, p, imag), upper_part(r, q, imag)))
        for r in range(SIZE):
            for imag in (0, 1):
                ops.append(Operation(2, col, TH, INVERT_SIGMA, v_part(r, p, imag), v_part(r, q, imag)))

    # S4 row real
    for row in range(PAIRS):
        p, q = 2 * row, 2 * row + 1
        for c in range(q + 1, SIZE):
            for imag in (0, 1):
                ops.append(Operation(3, row, TH, INVERT_SIGMA, upper_part(p, c, imag), upper_part(q, c, imag)))
    return ops


def predecessors(ops):
    """For each operation, the earlier operations of the round that last wrote its registers."""
    last = {}
    result = []
    for index, op in enumerate(ops):
        before = set()
        for part in (op.x_part, op.y_part):
            if part in last:
                before.add(last[part])
            last[part] = index
        result.append(sorted(before))
    return result


class Table:
    def __init__(self, lanes):
        self.lanes = lanes
        self.ops = operations()
        self.phase = [LEADER_TOKEN + pair // lanes for pair in range(PAIRS)]
        self.permute = None
        self.period = None

    def lane_of(self, pair):
        return pair % self.lanes

    def context_of(self, pair):
        return pair // self.lanes

    def steer(self, pair, kind):
        return self.phase[pair] + (HALF_ANGLE_OFFSET if kind == TH else 0)

    def first_read(self):
        return min([p - READ_DELAY for p in self.phase] + [op.cycle - READ_DELAY for op in self.ops])

    def finish(self):
        last_write = max(op.cycle + LANE_LATENCY for op in self.ops)
        diag_write = max(p + DIAG_WRITE_OFFSET for p in self.phase)
        self.permute = max(last_write, diag_write) + 1
        self.period = self.permute + 1 - self.first_read()

    def solve_cycles(self, sweeps):
        """Cycles from the start pulse to the done pulse: start is registered, then the round token starts."""
        rounds = sweeps * ROUNDS
        return 2 + (rounds - 1) * self.period + self.permute + 1


def schedule(lanes):
    """List scheduling by longest remaining chain, one round, then port balancing."""
    table = Table(lanes)
    ops = table.ops
    before = predecessors(ops)
    after = [[] for _ in ops]
    for index, earlier in enumerate(before):
        for e in earlier:
            after[e].append(index)
    tail = [0] * len(ops)
    for index in reversed(range(len(ops))):
        tail[index] = LANE_LATENCY + max([1 + READ_DELAY + tail[s] for s in after[index]], default=0)

    waiting = set(range(len(ops)))
    used = {}
    load = {}
    cycle = 0
    while waiting:
        ready = []
        for index in waiting:
            op = ops[index]
            earliest = max(table.steer(op.pair, op.kind) + 1, ISSUE_TOKEN)
            for e in before[index]:
                if ops[e].cycle is None:
                    earliest = None
                    break
                earliest = max(earliest, ops[e].cycle + LANE_LATENCY + 1 + READ_DELAY)
            if earliest is not None and earliest <= cycle:
                ready.append(index)
        ready.sort(key=lambda index: (-tail[index], index))
        for index in ready:
            op = ops[index]
            lane = table.lane_of(op.pair)
            free = [port for port in range(FOLLOWERS) if (lane, port, cycle) not in used]
            if not free:
                continue
            port = min(free, key=lambda port: (load.get((lane, port), 0), port))
            used[(lane, port, cycle)] = index
            load[(lane, port)] = load.get((lane, port), 0) + 1
            op.cycle, op.lane, op.port = cycle, lane, port
            waiting.discard(index)
        cycle += 1
    table.finish()
    return table


def check(table):
    """Raise HazardError on any ordering, steering or port conflict of the table."""
    ops = table.ops
    lanes = table.lanes
    period = table.period
    faults = []

    # Dependencies per register and step order per element
    last = {}
    for op in ops:
        for part in (op.x_part, op.y_part):
            if part in last:
                earlier = last[part]
                if op.cycle - READ_DELAY < earlier.cycle + LANE_LATENCY + 1:
                    faults.append(f"{op.name()} reads {part_name(part)} in cycle {op.cycle - READ_DELAY}, "
                                  f"before {earlier.name()} has written it in cycle {earlier.cycle + LANE_LATENCY}")
            last[part] = op
    steps = {}
    for op in sorted(ops, key=lambda op: op.cycle):
        for part in (op.x_part, op.y_part):
            steps.setdefault(part, []).append(op)
    for part, touching in steps.items():
        for earlier, later in zip(touching, touching[1:]):
            if later.step <= earlier.step:
                faults.append(f"{part_name(part)}: {STEPS[later.step]} in cycle {later.cycle} "
                              f"after {STEPS[earlier.step]} in cycle {earlier.cycle}")

    # Banks and lanes
    for op in ops:
        if op.lane != table.lane_of(op.pair):
            faults.append(f"{op.name()} on lane {op.lane}, its bank is on lane {table.lane_of(op.pair)}")
        if not 0 <= op.port < FOLLOWERS:
            faults.append(f"{op.name()} on port {op.port}")
        steer = table.steer(op.pair, op.kind)
        if not steer + 1 <= op.cycle <= steer + period:
            faults.append(f"{op.name()} at {op.cycle} outside its bank's bits ({steer + 1} to {steer + period})")

    # Leader passes
    for pair in range(PAIRS):
        for other in range(pair + 1, PAIRS):
            if table.lane_of(pair) != table.lane_of(other):
                continue
            if table.context_of(pair) == table.context_of(other):
                faults.append(f"pairs {pair} and {other} share a bank")
            mine = {table.phase[pair] + k * MAGNITUDE_OFFSET for k in range(3)}
            theirs = {table.phase[other] + k * MAGNITUDE_OFFSET for k in range(3)}
            if mine & theirs:
                faults.append(f"leader passes of pairs {pair} and {other} collide")

    # Ports across two consecutive rounds
    busy = {}
    for shift in (0, period):
        for op in ops:
            key = (op.lane, op.port, op.cycle + shift)
            if key in busy:
                faults.append(f"{op.name()} and {busy[key]} share port {op.lane}.{op.port} in cycle {op.cycle + shift}")
            busy[key] = op.name()

    # Round boundary
    for op in ops:
        if op.cycle + LANE_LATENCY >= table.permute:
            faults.append(f"{op.name()} writes in cycle {op.cycle + LANE_LATENCY}, permutation in {table.permute}")
        if op.cycle - READ_DELAY + period <= table.permute:
            faults.append(f"{op.name()} of the next round reads before the permutation")
        if op.cycle - ISSUE_TOKEN < 0:
            faults.append(f"{op.name()} reads before the round starts")
    for pair in range(PAIRS):
        if table.phase[pair] + DIAG_WRITE_OFFSET >= table.permute:
            faults.append(f"diagonal update of pair {pair} after the permutation")
        if table.phase[pair] - READ_DELAY + period <= table.permute:
            faults.append(f"leader of pair {pair} reads before the permutation")
        if table.phase[pair] - LEADER_TOKEN < 0:
            faults.append(f"leader of pair {pair} reads before the round starts")
    if table.permute - PERMUTE_DELAY - 1 < 0:
        faults.append("permutation strobe before the round starts")

    if faults:
        raise HazardError(f"LANES = {lanes}: " + "; ".join(faults[:8])
                          + (f" ({len(faults)} faults)" if len(faults) > 8 else ""))


def mux_inputs(table):
    """Operations per follower port."""
    count = {}
    for op in table.ops:
        count[(op.lane, op.port)] = count.get((op.lane, op.port), 0) + 1
    return count


def port_operations(table):
    """Operation indices per follower port (lane * FOLLOWERS + port), in issue order."""
    ports = [[] for _ in range(table.lanes * FOLLOWERS)]
    for index, op in sorted(enumerate(table.ops), key=lambda item: item[1].cycle):
        ports[op.lane * FOLLOWERS + op.port].append(index)
    return ports


def part_writers(ops):
    """Per register part, the operations that write it and whether from the y output."""
    writers = [[] for _ in range(PARTS)]
    for index, op in enumerate(ops):
        writers[op.x_part].append((index, 0))
        writers[op.y_part].append((index, 1))
    return writers


def sv_list(values, per_line=24, indent="    "):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append(indent + ", ".join(str(v) for v in values[start:start + per_line]))
    return ",\n".join(lines)


def sv_array(name, values, comment=""):
    note = f"  // {comment}" if comment else ""
    return f"  localparam int {name} [{len(values)}] = '{{{note}\n{sv_list(values)}\n  }};\n"


def sv_by_lanes(function, argument, name, per_lanes):
    """One array per lane count and a function that picks by fpe_pkg::LANES."""
    text = "".join(sv_array(f"{name}_{lanes}", values) for lanes, values in per_lanes)
    text += f"\n  function automatic int {function}(input int {argument});\n"
    text += "    case (fpe_pkg::LANES)\n"
    for lanes, _ in per_lanes[:-1]:
        text += f"      {lanes}: return {name}_{lanes}[{argument}];\n"
    text += f"      default: return {name}_{per_lanes[-1][0]}[{argument}];\n"
    text += "    endcase\n  endfunction\n\n"
    return text


def package_text(tables):
    ops = tables[0].ops
    text = []
    text.append("// Generated by `python3 -m model.schedule` from model/schedule.py. Do not edit.\n")
    text.append("package fpe_sched_table;\n\n")
    text.append("  // SIZES AND DELAYS\n")
    text.append(f"  localparam int OPS = {len(ops)};\n")
    text.append(f"  localparam int PARTS = {PARTS};\n")
    text.append(f"  localparam int DIAG_BASE = 0;\n")
    text.append(f"  localparam int UPPER_BASE = {DIAG_PARTS};\n")
    text.append(f"  localparam int V_BASE = {DIAG_PARTS + 2 * len(UPPER_PAIRS)};\n")
    text.append(f"  localparam int FOLLOWERS = {FOLLOWERS};\n")
    text.append(f"  localparam int LOAD_DELAY = {LOAD_DELAY};\n")
    text.append(f"  localparam int PAIR_DELAY = {PAIR_DELAY};\n")
    text.append(f"  localparam int PERMUTE_DELAY = {PERMUTE_DELAY};\n")
    text.append(f"  localparam int MAGNITUDE_OFFSET = {MAGNITUDE_OFFSET};\n")
    text.append(f"  localparam int HALF_ANGLE_OFFSET = {HALF_ANGLE_OFFSET};\n")
    text.append(f"  localparam int READ_DELAY = {READ_DELAY};\n")
    text.append(f"  localparam int LEADER_TOKEN = {LEADER_TOKEN};\n")
    text.append(f"  localparam int ISSUE_TOKEN = {ISSUE_TOKEN};\n")
    text.append(f"  localparam int INVERT_NEVER = {INVERT_NEVER};\n")
    text.append(f"  localparam int INVERT_ALWAYS = {INVERT_ALWAYS};\n")
    text.append(f"  localparam int INVERT_SIGMA = {INVERT_SIGMA};\n")
    text.append(f"  localparam int TABLE_LANE_LATENCY = {LANE_LATENCY};\n\n")

    text.append("  // FOLLOWER OPERATIONS\n")
    text.append(sv_array("OP_X_PART", [op.x_part for op in ops]))
    text.append(sv_array("OP_Y_PART", [op.y_part for op in ops]))
    text.append(sv_array("OP_PAIR", [op.pair for op in ops]))
    text.append(sv_array("OP_KIND", [op.kind for op in ops], "0 phase bits, 1 half-angle bits"))
    text.append(sv_array("OP_INVERT", [op.invert for op in ops]))
    text.append("\n")

    writers = part_writers(ops)
    depth = max(len(w) for w in writers)
    padded = [w + [(-1, 0)] * (depth - len(w)) for w in writers]
    text.append("  // WRITERS PER REGISTER PART, part * WRITERS + slot\n")
    text.append(f"  localparam int WRITERS = {depth};\n")
    text.append(sv_array("PART_WRITER_OP", [op for w in padded for op, _ in w]))
    text.append(sv_array("PART_WRITER_Y", [y for w in padded for _, y in w], "1 when written from the y output"))
    text.append("\n")

    text.append("  // ROUND TABLE BY LANE COUNT\n")
    text.append(sv_by_lanes("op_cycle", "op", "OP_CYCLE", [(t.lanes, [op.cycle for op in t.ops]) for t in tables]))
    text.append(sv_by_lanes("op_write_cycle", "op", "OP_WRITE_CYCLE",
                            [(t.lanes, [op.cycle + LANE_LATENCY for op in t.ops]) for t in tables]))
    text.append(sv_by_lanes("op_port", "op", "OP_PORT", [(t.lanes, [op.port for op in t.ops]) for t in tables]))
    text.append(sv_by_lanes("phase_cycle", "pair", "PHASE_CYCLE", [(t.lanes, t.phase) for t in tables]))
    for name, values in (("PERMUTE_CYCLE", [t.permute for t in tables]), ("ROUND_PERIOD", [t.period for t in tables])):
        choice = " : ".join(f"(fpe_pkg::LANES == {t.lanes}) ? {v}" for t, v in zip(tables[:-1], values[:-1]))
        text.append(f"  localparam int {name} = {choice} : {values[-1]};\n")
    text.append("\n")

    slots = max(len(p) for t in tables for p in port_operations(t))
    ports = PAIRS * FOLLOWERS
    per_lanes = []
    for t in tables:
        lists = port_operations(t)
        lists += [[] for _ in range(ports - len(lists))]
        per_lanes.append((t.lanes, [v for p in lists for v in p + [-1] * (slots - len(p))]))
    text.append("  // OPERATIONS PER FOLLOWER PORT, (lane * FOLLOWERS + port) * PORT_SLOTS + slot\n")
    text.append(f"  localparam int PORT_SLOTS = {slots};\n")
    text.append(sv_by_lanes("port_op", "index", "PORT_OPS", per_lanes))
    text.append("endpackage\n")
    return "".join(text)


def report(table):
    lines = [f"LANES = {table.lanes}: round {table.period} cycles (permutation in cycle {table.permute}), "
             f"phase passes in cycles {table.phase}, register-file reads {READ_DELAY} cycle ahead"]
    widths = mux_inputs(table)
    lines.append("  operations per follower port: "
                 + " ".join(f"{lane}.{port}:{widths.get((lane, port), 0)}"
                            for lane in range(table.lanes) for port in range(FOLLOWERS)))
    for step in range(len(STEPS)):
        cycles = [op.cycle for op in table.ops if op.step == step]
        lines.append(f"  {STEPS[step]}: {len(cycles)} operations in cycles {min(cycles)} to {max(cycles)}")
    load = LOAD_ENTRIES + LOAD_DELAY
    lines.append(f"  Jacobi cycles, start to done: 1 sweep {table.solve_cycles(1)}, "
                 f"{MAX_SWEEPS} sweeps {table.solve_cycles(MAX_SWEEPS)} "
                 f"(plus {load} for the load, results read in place)")
    return "\n".join(lines)


def break_table(table, rule):
    """Break one rule of the table on purpose: order, port or steer."""
    ops = table.ops
    if rule == "order":
        before = predecessors(ops)
        for index, op in enumerate(ops):
            if op.step == 3 and before[index]:
                op.cycle = max(ops[e].cycle for e in before[index]) + LANE_LATENCY + READ_DELAY
                return op
    if rule == "port":
        first = ops[0]
        for op in ops[1:]:
            if op.lane == first.lane and op.step == first.step and op.port != first.port:
                op.port, op.cycle = first.port, first.cycle
                return op
    for op in ops:
        if op.kind == TH:
            op.cycle = table.steer(op.pair, TH)
            return op
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.schedule")
    parser.add_argument("--out", default="rtl/fpe_sched_table.sv")
    parser.add_argument("--check-only", action="store_true",
                        help="check and report, and fail if the table in --out is not the one generated")
    parser.add_argument("--break", dest="broken", choices=("order", "port", "steer"),
                        help="break one rule in the four-lane table, to see the check fail")
    parser.add_argument("--package", default=str(PACKAGE),
                        help="design package whose LANE_LATENCY must equal the model's")
    args = parser.parse_args(argv)

    # Lane latency of the RTL against the model's
    found = re.search(r"LANE_LATENCY\s*=\s*(\d+)", Path(args.package).read_text())
    if not found:
        print(f"no LANE_LATENCY in {args.package}", file=sys.stderr)
        return 1
    if int(found.group(1)) != LANE_LATENCY or LANE_LATENCY > MAX_LANE_LATENCY:
        print(f"lane latency: package {found.group(1)}, model {LANE_LATENCY}, limit {MAX_LANE_LATENCY}",
              file=sys.stderr)
        return 1
    print(f"lane latency {LANE_LATENCY}: package and model agree (limit {MAX_LANE_LATENCY})")

    tables = [schedule(lanes) for lanes in LANE_OPTIONS]
    if args.broken:
        moved = break_table(tables[-1], args.broken)
        print(f"moved {moved.name()} to cycle {moved.cycle}")
    try:
        for table in tables:
            check(table)
    except HazardError as fault:
        print(f"hazard: {fault}", file=sys.stderr)
        return 1
    for table in tables:
        print(report(table))
    if args.broken:
        return 0
    text = package_text(tables)
    if args.check_only:
        if not Path(args.out).exists() or Path(args.out).read_text() != text:
            print(f"{args.out} differs from the generated table", file=sys.stderr)
            return 1
        return 0
    Path(args.out).write_text(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
