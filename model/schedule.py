import argparse
import random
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

# A follower's read strobe is registered once from the round token, beside the multiplexer
# it steers, and the follower controls once in the scheduler.
ISSUE_TOKEN = READ_DELAY + 1

# The pair arithmetic of a lane runs on one adder, shared by the lane's pair contexts. Each
# step below takes the adder for one cycle, at its start cycle plus the context, or for the
# half-angle operand exactly in the cycle the magnitude pass returns r. The diagonal is
# read from round cycle 1, after the permutation, and a step reads the register that an
# earlier step wrote no sooner than the cycle after. The two new diagonal values leave on
# the lane's diagonal bus one cycle after their step. The diagonal update waits LOW_DELAY
# cycles after the last half-angle pass, where the round token has few other loads.
ADDER_STEPS = ("difference", "size", "sum", "half", "low", "high")
DIFFERENCE_START = 1
SIZE_START = 3
SUM_START = 5
LOW_DELAY = 8
DIAG_DELAY = 1
TOKEN_LOADS = 32
TOKEN_KINDS = ("read", "write", "control")

DIAG_PARTS = SIZE
UPPER_PAIRS = [(s, t) for s in range(SIZE) for t in range(s + 1, SIZE)]
V_BASE = DIAG_PARTS + 2 * len(UPPER_PAIRS)
PARTS = V_BASE + 2 * SIZE * SIZE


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
        self.swap = False
        self.flip = False

    def issued(self):
        """Parts in the order the lane takes them."""
        return (self.y_part, self.x_part) if self.swap else (self.x_part, self.y_part)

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
        self.groups = components(self.ops, lanes)
        self.adder = [adder_cycles(self.phase, pair, lanes) for pair in range(PAIRS)]
        self.permute = None
        self.period = None

    def lane_of(self, pair):
        return pair % self.lanes

    def context_of(self, pair):
        return pair // self.lanes

    def steer(self, pair, kind):
        return self.phase[pair] + (HALF_ANGLE_OFFSET if kind == TH else 0)

    def diag_writes(self, pair):
        """Cycles in which a[2L] and a[2L+1] are written from the lane's diagonal bus."""
        return (self.adder[pair][4] + DIAG_DELAY, self.adder[pair][5] + DIAG_DELAY)

    def first_read(self):
        return min([p - READ_DELAY for p in self.phase] + [op.cycle - READ_DELAY for op in self.ops]
                   + [DIFFERENCE_START])

    def finish(self):
        last_write = max(op.cycle + LANE_LATENCY for op in self.ops)
        diag_write = max(max(self.diag_writes(pair)) for pair in range(PAIRS))
        self.permute = max(last_write, diag_write) + 1
        self.period = self.permute + 1 - self.first_read()

    def solve_cycles(self, sweeps):
        """Cycles from the start pulse to the done pulse: start is registered, then the round token starts."""
        rounds = sweeps * ROUNDS
        return 2 + (rounds - 1) * self.period + self.permute + 1

    def bus(self, op, part):
        """Write bus (lane, port, role) that carries part for op: role 0 is the x output."""
        role = 0 if part == op.issued()[0] else 1
        return (op.lane * FOLLOWERS + op.port) * 2 + role


def adder_cycles(phase, pair, lanes):
    """Round cycles of the pair's six adder steps on its lane."""
    context = pair // lanes
    half = phase[pair] + HALF_ANGLE_OFFSET - 1
    low = max(phase) + HALF_ANGLE_OFFSET + LOW_DELAY + 2 * context
    return (DIFFERENCE_START + context, SIZE_START + context, SUM_START + context, half, low, low + 1)


class Group:
    """Operations of one lane joined by the register parts they share, with the parts two-coloured."""

    def __init__(self, lane, members, colour):
        self.lane = lane
        self.members = members
        self.colour = colour


def components(ops, lanes):
    """Per lane, in order of the lowest part, the groups of operations that share a part. Every part
    of a group takes one role: colour 0 is read and written as x, colour 1 as y."""
    groups = []
    for lane in range(lanes):
        touching = {}
        for index, op in enumerate(ops):
            if op.pair % lanes != lane:
                continue
            touching.setdefault(op.x_part, []).append((op.y_part, index))
            touching.setdefault(op.y_part, []).append((op.x_part, index))
        colour = {}
        for first in sorted(touching):
            if first in colour:
                continue
            colour[first] = 0
            members = set()
            parts = {first: 0}
            stack = [first]
            while stack:
                part = stack.pop()
                for other, index in touching[part]:
                    members.add(index)
                    if other not in colour:
                        colour[other] = 1 - colour[part]
                        parts[other] = colour[other]
                        stack.append(other)
                    elif colour[other] == colour[part]:
                        raise HazardError(f"LANES = {lanes}: {part_name(other)} takes both roles on lane {lane}")
            groups.append(Group(lane, sorted(members), parts))
    return groups


# Follower port of each group, in the order of components(); found by --search and kept here so
# that the table does not depend on a search run.
GROUP_PORTS = {
    2: [2, 1, 1, 0, 2, 0, 0, 0, 2, 2, 1, 1, 2, 2, 0, 0, 0, 1, 0, 1, 2, 0, 2, 1, 0,
        0, 2, 1, 2, 2, 1, 0, 0, 2, 2, 1, 1, 0, 2, 0, 1, 2, 0, 1, 1, 1, 2, 1, 1, 0],
    3: [0, 0, 2, 2, 1, 2, 0, 2, 2, 0, 1, 2, 0, 2, 0, 1, 1, 2, 0, 0, 1, 2, 0, 1, 0, 1, 1,
        1, 2, 2, 0, 0, 1, 2, 0, 0, 1, 1, 0, 0, 1, 2, 0, 1, 2, 1, 0, 2, 1, 0, 2, 0, 0],
    4: [0, 2, 2, 0, 1, 1, 1, 2, 1, 0, 2, 1, 0, 0, 0, 0, 2, 0, 0, 1, 1, 1, 1, 2, 2, 2, 1, 0,
        0, 0, 0, 2, 0, 1, 2, 1, 0, 1, 0, 1, 1, 2, 2, 1, 1, 2, 1, 0, 2, 0, 0, 1, 0, 2, 0, 2],
}


def assign_ports(table, ports):
    for group, port in zip(table.groups, ports):
        for index in group.members:
            op = table.ops[index]
            op.lane = group.lane
            op.port = port
            op.swap = group.colour[op.x_part] == 1
            op.flip = op.swap


def schedule(lanes, ports=None):
    """List scheduling by longest remaining chain, one round, each group on its own port."""
    table = Table(lanes)
    assign_ports(table, GROUP_PORTS[lanes] if ports is None else ports)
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
    used = set()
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
            if (op.lane, op.port, cycle) in used:
                continue
            used.add((op.lane, op.port, cycle))
            op.cycle = cycle
            waiting.discard(index)
        cycle += 1
        if cycle > 1000:
            raise HazardError(f"LANES = {lanes}: no schedule")
    table.finish()
    return table


def search(lanes, trials, seed, target):
    """Random port choices for the groups; returns the shortest round found and its ports."""
    rng = random.Random(seed)
    groups = Table(lanes).groups
    best = None
    for trial in range(trials):
        ports = []
        load = {}
        order = list(range(len(groups)))
        rng.shuffle(order)
        chosen = {}
        for number in order:
            group = groups[number]
            loads = [load.get((group.lane, port), 0) for port in range(FOLLOWERS)]
            room = [port for port in range(FOLLOWERS) if loads[port] + len(group.members) <= 30]
            room = room or [min(range(FOLLOWERS), key=lambda port: loads[port])]
            port = rng.choice(room) if rng.random() < 0.5 else min(room, key=lambda port: loads[port])
            load[(group.lane, port)] = loads[port] + len(group.members)
            chosen[number] = port
        ports = [chosen[number] for number in range(len(groups))]
        try:
            table = schedule(lanes, ports)
            check(table)
        except HazardError:
            continue
        if best is None or table.period < best[0]:
            best = (table.period, ports)
            print(f"LANES = {lanes}: trial {trial}, round {table.period}", flush=True)
        if table.period <= target:
            break
    return best


def part_buses(table):
    """Per register part, the write buses that carry it, in lane order."""
    buses = [[] for _ in range(PARTS)]
    for op in sorted(table.ops, key=lambda op: op.lane):
        for part in (op.x_part, op.y_part):
            bus = table.bus(op, part)
            if bus not in buses[part]:
                buses[part].append(bus)
    return buses


def bus_parts(table):
    """Per write bus, its parts in order, each with the operations that read and write it there."""
    entries = [dict() for _ in range(table.lanes * FOLLOWERS * 2)]
    for index, op in enumerate(table.ops):
        for part in (op.x_part, op.y_part):
            entries[table.bus(op, part)].setdefault(part, []).append(index)
    return [sorted(entry.items()) for entry in entries]


def token_loads(table, copies):
    """Loads on each bit of each copy of the round token, counted as the inputs that the RTL hangs
    on it. Kinds are register-file reads, register-file writes and scheduler controls, and lane
    L takes copy L mod copies[kind] of its kind."""
    loads = {}

    def add(kind, lane, bit, count):
        key = (kind, lane % copies[kind], bit)
        loads[key] = loads.get(key, 0) + count

    for bus in bus_parts(table):
        for part, members in bus:
            for index in members:
                op = table.ops[index]
                add("read", op.lane, op.cycle - READ_DELAY - 1, 1)
    for part, buses in enumerate(part_buses(table)):
        for op in table.ops:
            if part in (op.x_part, op.y_part):
                add("write", op.lane, op.cycle + LANE_LATENCY, 1)
                if len(buses) > 1 and table.bus(op, part) == buses[1]:
                    add("write", op.lane, op.cycle + LANE_LATENCY - 1, 1)
    for pair in range(PAIRS):
        for bit in table.diag_writes(pair):
            add("write", table.lane_of(pair), bit, 2)
    # Scheduler: follower valid, bank bits and the invert group of each operation
    for op in table.ops:
        invert_group = op.invert == INVERT_SIGMA or (op.invert == INVERT_ALWAYS) != op.flip
        add("control", op.lane, op.cycle - 1, 1 + table.context_of(op.pair) + op.kind + int(invert_group))
    # Scheduler: leader controls and operand selects, adder operand choices and controls (one
    # cycle ahead), and the round sequence on copy 0
    ahead = {"difference": 5, "size": 4, "sum": 4, "half": 5, "low": 5, "high": 5}
    for pair in range(PAIRS):
        lane = table.lane_of(pair)
        context = table.context_of(pair)
        phase = table.phase[pair]
        add("control", lane, phase - 1, 2 + context)
        add("control", lane, phase + MAGNITUDE_OFFSET - 1, 2)
        add("control", lane, phase + HALF_ANGLE_OFFSET - 1, 3 + context)
        add("control", lane, phase - LEADER_TOKEN, 2)
        add("control", lane, phase + MAGNITUDE_OFFSET - LEADER_TOKEN, 2)
        for step, cycle in zip(ADDER_STEPS, table.adder[pair]):
            add("control", lane, cycle - 1, ahead[step])
    add("control", 0, table.period - 1, 2)
    add("control", 0, table.permute, 3)
    add("control", 0, table.permute - PERMUTE_DELAY - 1, 1)
    return loads


def token_copies(table):
    """Fewest copies of the round token of each kind that keep every bit within TOKEN_LOADS."""
    copies = {}
    for kind in TOKEN_KINDS:
        for count in range(1, table.lanes + 1):
            trial = {other: table.lanes for other in TOKEN_KINDS}
            trial[kind] = count
            if all(value <= TOKEN_LOADS for (which, _, _), value in token_loads(table, trial).items()
                   if which == kind):
                copies[kind] = count
                break
        else:
            copies[kind] = table.lanes
    return copies


def check(table):
    """Raise HazardError on any ordering, steering, port or bus conflict of the table."""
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

    # Roles. An operation whose x part is read as y is issued swapped, (y, x), with the
    # opposite invert flag, which gives (y', x') exactly.
    for op in ops:
        if op.flip != op.swap:
            faults.append(f"{op.name()} is issued {'swapped' if op.swap else 'in order'} "
                          f"but its invert flag is {'flipped' if op.flip else 'kept'}")

    # Write buses: one per part, and one more only from the other lane
    buses = part_buses(table)
    for part, carried in enumerate(buses):
        lanes_of = [bus // (2 * FOLLOWERS) for bus in carried]
        if len(carried) > 2 or len(set(lanes_of)) != len(carried):
            faults.append(f"{part_name(part)} is written on buses {carried}")
    writes = {}
    for op in ops:
        for part in (op.x_part, op.y_part):
            key = (part, op.cycle + LANE_LATENCY)
            if key in writes:
                faults.append(f"{part_name(part)} written twice in cycle {op.cycle + LANE_LATENCY}")
            writes[key] = op

    # Load. An entry's real and imaginary parts are loaded in one cycle, so they need two buses.
    for s, t in UPPER_PAIRS:
        re, im = upper_part(s, t, 0), upper_part(s, t, 1)
        if buses[re] and buses[im] and buses[re][0] == buses[im][0]:
            faults.append(f"a[{s}][{t}]: both parts load on bus {buses[re][0]}")

    # Pair arithmetic on the shared adder of each lane
    for lane in range(lanes):
        taken = {}
        for pair in range(PAIRS):
            if table.lane_of(pair) != lane:
                continue
            for step, cycle in zip(ADDER_STEPS, table.adder[pair]):
                if cycle in taken:
                    faults.append(f"lane {lane}: adder taken by {taken[cycle]} and pair {pair} {step} in cycle {cycle}")
                taken[cycle] = f"pair {pair} {step}"
    for pair in range(PAIRS):
        difference, size, total, half, low, high = table.adder[pair]
        if not 1 <= difference < size < total or size >= table.phase[pair] + MAGNITUDE_OFFSET - 1:
            faults.append(f"pair {pair}: |d| not ready for the magnitude pass")
        if half != table.phase[pair] + HALF_ANGLE_OFFSET - 1:
            faults.append(f"pair {pair}: half-angle operand not formed as r returns")
        if not total < low < high or low <= half:
            faults.append(f"pair {pair}: diagonal update out of order")

    # Round boundary
    for op in ops:
        if op.cycle + LANE_LATENCY >= table.permute:
            faults.append(f"{op.name()} writes in cycle {op.cycle + LANE_LATENCY}, permutation in {table.permute}")
        if op.cycle - READ_DELAY + period <= table.permute:
            faults.append(f"{op.name()} of the next round reads before the permutation")
        if op.cycle - ISSUE_TOKEN < 0:
            faults.append(f"{op.name()} reads before the round starts")
    for pair in range(PAIRS):
        if max(table.diag_writes(pair)) >= table.permute:
            faults.append(f"diagonal update of pair {pair} after the permutation")
        if table.phase[pair] - READ_DELAY + period <= table.permute:
            faults.append(f"leader of pair {pair} reads before the permutation")
        if table.phase[pair] - LEADER_TOKEN < 0:
            faults.append(f"leader of pair {pair} reads before the round starts")
    if table.permute - PERMUTE_DELAY - 1 < 0:
        faults.append("permutation strobe before the round starts")

    # The eigenvectors are set to the identity in round cycle 0 of the first round.
    first_vector_read = min(op.cycle - READ_DELAY for op in ops if op.x_part >= V_BASE)
    if first_vector_read <= 0:
        faults.append(f"eigenvector read in cycle {first_vector_read}, before the identity is written")

    # Fan-out of the round token
    for (kind, copy, bit), count in sorted(token_loads(table, token_copies(table)).items()):
        if count > TOKEN_LOADS:
            faults.append(f"bit {bit} of {kind} copy {copy} of the round token drives {count} loads")
        if bit < 0 or bit > table.permute:
            faults.append(f"bit {bit} of {kind} copy {copy} of the round token does not exist")

    if faults:
        raise HazardError(f"LANES = {lanes}: " + "; ".join(faults[:8])
                          + (f" ({len(faults)} faults)" if len(faults) > 8 else ""))


def mux_inputs(table):
    """Operations per follower port."""
    count = {}
    for op in table.ops:
        count[(op.lane, op.port)] = count.get((op.lane, op.port), 0) + 1
    return count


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


def sv_choice(name, tables, values):
    choice = " : ".join(f"(fpe_pkg::LANES == {t.lanes}) ? {v}" for t, v in zip(tables[:-1], values[:-1]))
    return f"  localparam int {name} = {choice} : {values[-1]};\n"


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
    text.append(f"  localparam int V_BASE = {V_BASE};\n")
    text.append(f"  localparam int FOLLOWERS = {FOLLOWERS};\n")
    text.append(f"  localparam int LOAD_DELAY = {LOAD_DELAY};\n")
    text.append(f"  localparam int PERMUTE_DELAY = {PERMUTE_DELAY};\n")
    text.append(f"  localparam int DIAG_DELAY = {DIAG_DELAY};\n")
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

    text.append("  // ROUND TABLE BY LANE COUNT\n")
    text.append(sv_by_lanes("op_cycle", "op", "OP_CYCLE", [(t.lanes, [op.cycle for op in t.ops]) for t in tables]))
    text.append(sv_by_lanes("op_write_cycle", "op", "OP_WRITE_CYCLE",
                            [(t.lanes, [op.cycle + LANE_LATENCY for op in t.ops]) for t in tables]))
    text.append(sv_by_lanes("op_port", "op", "OP_PORT", [(t.lanes, [op.port for op in t.ops]) for t in tables]))
    text.append(sv_by_lanes("op_swap", "op", "OP_SWAP", [(t.lanes, [int(op.flip) for op in t.ops]) for t in tables]))
    text.append(sv_by_lanes("phase_cycle", "pair", "PHASE_CYCLE", [(t.lanes, t.phase) for t in tables]))
    text.append("  // difference, size, sum, half, low, high: pair * 6 + step\n")
    text.append(sv_by_lanes("adder_cycle", "index", "ADDER_CYCLE",
                            [(t.lanes, [c for pair in range(PAIRS) for c in t.adder[pair]]) for t in tables]))
    text.append(sv_choice("PERMUTE_CYCLE", tables, [t.permute for t in tables]))
    text.append(sv_choice("ROUND_PERIOD", tables, [t.period for t in tables]))
    for kind in TOKEN_KINDS:
        text.append(sv_choice(f"{kind.upper()}_COPIES", tables, [token_copies(t)[kind] for t in tables]))
    text.append("\n")

    # Write buses: bus (lane * FOLLOWERS + port) * 2 + role, role 0 the x output
    per_bus = [bus_parts(t) for t in tables]
    slots = max(len(bus) for buses in per_bus for bus in buses)
    taps = max(len(members) for buses in per_bus for bus in buses for _, members in bus)
    most = max(t.lanes for t in tables) * FOLLOWERS * 2
    text.append("  // WRITE BUSES, (lane * FOLLOWERS + port) * 2 + role; a position is bus * BUS_SLOTS + slot\n")
    text.append(f"  localparam int BUS_SLOTS = {slots};\n")
    text.append(f"  localparam int BUS_TAPS = {taps};\n")
    text.append(f"  localparam int BUS_POSITIONS = {most * slots};\n")
    bus_part = []
    bus_op = []
    part_bus = []
    for t, buses in zip(tables, per_bus):
        buses = buses + [[] for _ in range(most - len(buses))]
        bus_part.append((t.lanes, [v for bus in buses for v in [part for part, _ in bus] + [-1] * (slots - len(bus))]))
        bus_op.append((t.lanes, [v for bus in buses for slot in range(slots)
                                 for v in (bus[slot][1] + [-1] * (taps - len(bus[slot][1])) if slot < len(bus)
                                           else [-1] * taps)]))
        where = {}
        for number, bus in enumerate(buses):
            for slot, (part, _) in enumerate(bus):
                where.setdefault(part, []).append(number * slots + slot)
        part_bus.append((t.lanes, [v for part in range(PARTS)
                                   for v in where.get(part, []) + [-1] * (2 - len(where.get(part, [])))]))
    text.append(sv_by_lanes("bus_part", "position", "BUS_PART", bus_part))
    text.append("  // operations on a position: position * BUS_TAPS + tap\n")
    text.append(sv_by_lanes("bus_op", "index", "BUS_OP", bus_op))
    text.append("  // positions of a part: part * 2 + k, the second only for a part that both lanes write\n")
    text.append(sv_by_lanes("part_bus", "index", "PART_BUS", part_bus))
    text.append("endpackage\n")
    return "".join(text)


def report(table):
    lines = [f"LANES = {table.lanes}: round {table.period} cycles (permutation in cycle {table.permute}), "
             f"phase passes in cycles {table.phase}, register-file reads {READ_DELAY} cycle ahead"]
    widths = mux_inputs(table)
    lines.append("  operations per follower port: "
                 + " ".join(f"{lane}.{port}:{widths.get((lane, port), 0)}"
                            for lane in range(table.lanes) for port in range(FOLLOWERS)))
    buses = bus_parts(table)
    lines.append("  parts per write bus: " + " ".join(str(len(bus)) for bus in buses))
    shared = [part for part, carried in enumerate(part_buses(table)) if len(carried) > 1]
    swapped = sum(1 for op in table.ops if op.swap)
    lines.append(f"  {len(shared)} parts on two buses, {swapped} operations issued swapped")
    copies = token_copies(table)
    loads = token_loads(table, copies)
    lines.append("  round token copies: " + ", ".join(
        f"{kind} {copies[kind]} (at most {max(v for (k, _, _), v in loads.items() if k == kind)} loads)"
        for kind in TOKEN_KINDS))
    for step in range(len(STEPS)):
        cycles = [op.cycle for op in table.ops if op.step == step]
        lines.append(f"  {STEPS[step]}: {len(cycles)} operations in cycles {min(cycles)} to {max(cycles)}")
    lines.append("  diagonal writes: " + " ".join(f"pair {pair} {table.diag_writes(pair)}" for pair in range(PAIRS)))
    load = LOAD_ENTRIES + LOAD_DELAY
    lines.append(f"  Jacobi cycles, start to done: 1 sweep {table.solve_cycles(1)}, "
                 f"{MAX_SWEEPS} sweeps {table.solve_cycles(MAX_SWEEPS)} "
                 f"(plus {load} for the load, results read in place)")
    return "\n".join(lines)


def break_table(table, rule):
    """Break one rule of the table on purpose: order, port, steer, role or bus."""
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
    if rule == "role":
        for op in ops:
            if op.kind == TH and op.swap:
                op.flip = False
                return op
    if rule == "bus":
        for op in ops:
            if op.kind == TH and op.x_part >= V_BASE:
                busy = {(other.port, other.cycle) for other in ops if other.lane == op.lane}
                for port in range(FOLLOWERS):
                    if port != op.port and (port, op.cycle) not in busy:
                        op.port = port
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
    parser.add_argument("--break", dest="broken", choices=("order", "port", "steer", "role", "bus"),
                        help="break one rule in the table of --lanes, to see the check fail")
    parser.add_argument("--lanes", type=int, default=4, choices=LANE_OPTIONS,
                        help="lane count whose table --break breaks")
    parser.add_argument("--force", action="store_true",
                        help="with --break, write the broken table to --out anyway, for a unit test that must fail")
    parser.add_argument("--search", type=int, metavar="TRIALS",
                        help="search port choices for the groups of each lane count and print them")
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

    if args.search:
        for lanes in LANE_OPTIONS:
            best = search(lanes, args.search, 7, 65)
            print(f"LANES = {lanes}: " + (f"round {best[0]}, ports {best[1]}" if best else "none found"))
        return 0

    try:
        tables = [schedule(lanes) for lanes in LANE_OPTIONS]
    except HazardError as fault:
        print(f"hazard: {fault}", file=sys.stderr)
        return 1
    if args.broken:
        moved = break_table(tables[LANE_OPTIONS.index(args.lanes)], args.broken)
        print(f"broke {moved.name()}: cycle {moved.cycle}, port {moved.port}")
    try:
        for table in tables:
            check(table)
    except HazardError as fault:
        print(f"hazard: {fault}", file=sys.stderr)
        if not (args.broken and args.force):
            return 1
    for table in tables:
        print(report(table))
    if args.broken and not args.force:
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
