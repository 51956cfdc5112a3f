import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import cases, stream  # noqa: E402
from model.ingest import CHANNELS, PATHS  # noqa: E402

# BUILDER TIMING
# Cycles after the first end word, from the specification's covariance builder and its
# cycle budget at two lanes. They only centre the sweeps, which run well past either side.
HANDOVER = 10
FRAME = 4
PASS_B = 1164 + 10 + 22
WRITE_DELAY = 6
CLEAN_START = 4000

KEYS = [(n, p) for p in range(PATHS) for n in range(CHANNELS)]


def path_keys(path):
    return [(n, path) for n in range(CHANNELS)]


def schedule(runs, rest_start=CLEAN_START):
    """runs: list of (keys, first offer cycle). The tones not named follow from rest_start,
    path-major. Returns (order, offer cycle per position)."""
    named = {key for keys, _ in runs for key in keys}
    rest = [key for key in KEYS if key not in named]
    timed = []
    for keys, start in runs:
        timed += [(start + index, key) for index, key in enumerate(keys)]
    timed += [(rest_start + index, key) for index, key in enumerate(rest)]
    timed.sort(key=lambda item: item[0])
    order = [key for _, key in timed]
    starts = {}
    cycle = 0
    for position, (start, _) in enumerate(timed):
        cycle = max(cycle + 1, start)
        starts[position] = cycle
    return order, starts


def read_start(pass_name, path):
    """First frame of a path in a pass, in cycles after the first end word."""
    return HANDOVER + (PASS_B if pass_name == "B" else 0) + FRAME * CHANNELS * path


def bursts(starts, paths=range(PATHS)):
    return schedule([(path_keys(path), start) for path, start in zip(paths, starts)])


def random_order(seed):
    """Random runs of random length with random gaps, from the cycle after the end word.
    Odd seeds keep each path's tones together, in path order, and even seeds mix the paths."""
    rng = random.Random(seed)
    keys = list(KEYS)
    rng.shuffle(keys)
    if seed % 2:
        keys.sort(key=lambda key: (key[1], rng.random()))
    runs = []
    position = 0
    cycle = 1
    while position < len(keys):
        length = rng.randint(1, 72)
        runs.append((keys[position:position + length], cycle))
        position += length
        cycle += length + rng.choice([0, 0, rng.randint(1, 40), rng.randint(1, 400)])
    return schedule(runs)


# CASE FOLDERS

class Writer:
    def __init__(self, out):
        self.out = Path(out)
        base = cases.cov_bursts()
        self.expected, _ = stream.run(base.words)
        self.tones = sorted(base.words)

    def write(self, name, order, starts):
        case = cases.collision_pair(order, starts)
        if sorted(case.words) != self.tones:
            raise RuntimeError(f"{name}: the words differ from the case's")
        folder = self.out / "cases" / name
        folder.mkdir(parents=True, exist_ok=True)
        cases.write_hex(folder / "stimulus.hex", [f"{h:02x}{d:016x}" for h, d in case.words])
        cases.write_hex(folder / "expected.hex", [f"{w:016x}" for w in self.expected])
        cases.write_hex(folder / "count.hex", [f"{len(case.words):x}", f"{len(self.expected):x}"])
        cases.write_hex(folder / "timing.hex", [f"{start:x}" for start in case.timing])
        return str(folder)


def describe(order, starts):
    """Short text of an input: runs of one path with their offer cycles."""
    parts = []
    index = 0
    while index < len(order):
        path = order[index][1]
        end = index
        while (end + 1 < len(order) and order[end + 1][1] == path
               and starts[end + 1] == starts[end] + 1):
            end += 1
        parts.append(f"p{path}x{end - index + 1}@{starts[index]}")
        index = end + 1
    if len(parts) > 8:
        return " ".join(parts[:8]) + f" ... ({len(parts)} runs)"
    return " ".join(parts)


# SIMULATION

def simulate(binary, folder):
    result = subprocess.run([binary, f"+dir={folder}", "+verilator+seed+1", "+verilator+rand+reset+2"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    latency = {int(k): int(v) for k, v in re.findall(r"^SOLVE procedure (\d+) cycles (\d+)", text, re.M)}
    problems = [line for line in text.splitlines()
                if (line.startswith("ERROR") and "over the bound" not in line) or "%Error" in line]
    return latency.get(0), latency.get(1), problems


def build(rtl, lanes, out):
    env = dict(os.environ, BOUND_BUILD=str(out))
    subprocess.run(["bash", str(ROOT / "tests/unit/bound/run.sh"), "--rtl", rtl, "--lanes", str(lanes),
                    "--build-only"], check=True, env=env, cwd=ROOT)
    return str(Path(out) / f"lanes{lanes}" / "obj" / "bound")


def run_all(binary, jobs, variants):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(simulate, binary, folder) for name, folder in variants}
        return {name: future.result() for name, future in futures.items()}


# TIMED RUNS
# A move is a run of one path, or of two paths back to back, timed against the builder's
# reads of its last path in one pass. A single run meets a prefetch that is empty at the
# start of a pass, and two runs back to back keep the reads refused across a change of
# path. Runs at other times meet a full prefetch.
MOVES = {f"{pass_name}{path}": (pass_name, (path,)) for pass_name in "AB" for path in range(PATHS)}
MOVES.update({f"{pass_name}{path}{path + 1}": (pass_name, (path, path + 1))
              for pass_name in "AB" for path in range(PATHS - 1)})
MOVES["B30"] = ("B", (3, 0))


def plans(cost):
    """Sets of moves on disjoint paths, best estimated sum first."""
    found = []

    def extend(chosen, used, names):
        found.append((sum(cost[name] for name in chosen), chosen))
        for name in names:
            paths = set(MOVES[name][1])
            if not paths & used:
                extend(chosen + [name], used | paths, names[names.index(name) + 1:])

    extend([], set(), sorted(MOVES))
    found.sort(key=lambda item: -item[0])
    return [chosen for _, chosen in found if chosen]


class Tuner:
    def __init__(self, binary, writer, jobs, step, clean):
        self.binary = binary
        self.writer = writer
        self.jobs = jobs
        self.step = step
        self.clean = clean
        self.results = {}
        self.inputs = {}

    def trial(self, label, runs, move, centre, delta):
        paths = MOVES[move][1]
        keys = [key for path in paths for key in path_keys(path)]
        start = max(1, centre + delta)
        order, starts = schedule(runs + [(keys, start)])
        name = f"{label}_{move}{delta:+d}"
        self.inputs[name] = (self.writer.write(name, order, starts), describe(order, starts), (keys, start))
        return name

    def run(self, names):
        todo = [(name, self.inputs[name][0]) for name in names if name not in self.results]
        self.results.update(run_all(self.binary, self.jobs, todo))
        return max(names, key=lambda name: self.results[name][0] or 0)

    def tune(self, label, runs, move, delay):
        """Best start of a move after the runs already placed, swept coarse and then fine."""
        pass_name, paths = MOVES[move]
        centre = read_start(pass_name, paths[-1]) + delay - CHANNELS * len(paths) - WRITE_DELAY
        coarse = [self.trial(label, runs, move, centre, delta) for delta in range(-128, 129, self.step)]
        best = self.run(coarse)
        delta = int(best[len(f"{label}_{move}"):])
        fine = [self.trial(label, runs, move, centre, near) for near in range(delta - self.step + 1, delta + self.step)]
        return self.run(fine + [best])

    def plan(self, label, moves):
        """Moves placed in the order of the reads they meet, each tuned after the ones before."""
        moves = sorted(moves, key=lambda move: read_start(MOVES[move][0], MOVES[move][1][-1]))
        runs = []
        delay = 0
        best = None
        for move in moves:
            best = self.tune(label, runs, move, delay)
            runs.append(self.inputs[best][2])
            delay = (self.results[best][0] or self.clean) - self.clean
        return best


def main():
    parser = argparse.ArgumentParser(description="worst solve of a procedure whose successor's tones meet the"
                                                 " covariance reads")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lanes", default="2 3 4")
    parser.add_argument("--out", default="build/unit_bound_search")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--random", type=int, default=24)
    parser.add_argument("--step", type=int, default=8)
    parser.add_argument("--plans", type=int, default=4, help="plans tuned whole, best estimate first")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    writer = Writer(out)
    os.chdir(ROOT)

    # FIXED INPUTS
    fixed = {"clean": bursts([CLEAN_START + 300 * p for p in range(PATHS)]),
             "bursts": bursts(cases.BURST_STARTS)}
    for paths in ([0, 1, 2, 3], [3, 2, 1, 0], [1, 2, 3, 0], [2, 3, 0, 1]):
        fixed["after_end_" + "".join(map(str, paths))] = bursts([1 + 72 * i for i in range(PATHS)], paths)
    for path in range(PATHS):
        fixed[f"after_end_only_{path}"] = schedule([(path_keys(path), 1)])
    for seed in range(args.random):
        fixed[f"random_{seed}"] = random_order(seed)
    inputs = {}
    for name, (order, starts) in fixed.items():
        inputs[name] = (writer.write(name, order, starts), describe(order, starts))

    table = []
    for lanes in [int(count) for count in args.lanes.split()]:
        bound = 12000 + 1000 * (4 - lanes)
        binary = build(args.rtl, lanes, out / "build")
        results = run_all(binary, args.jobs, [(name, folder) for name, (folder, _) in inputs.items()])
        clean = results["clean"][0]
        tuner = Tuner(binary, writer, args.jobs, args.step, clean)

        # MOVES ALONE, THEN THE BEST PLANS
        cost = {}
        for move in MOVES:
            best = tuner.tune(f"alone_{lanes}", [], move, 0)
            cost[move] = (tuner.results[best][0] or clean) - clean
        print(f"LANES = {lanes}: cost of each move alone: "
              + ", ".join(f"{move} {cost[move]}" for move in sorted(MOVES)), flush=True)
        for index, moves in enumerate(plans(cost)[:args.plans]):
            tuner.plan(f"plan{index}_{lanes}_{'_'.join(moves)}", moves)
        results.update(tuner.results)
        found = dict(inputs)
        found.update({name: entry[:2] for name, entry in tuner.inputs.items()})

        # RECORD
        with open(out / f"results_lanes{lanes}.txt", "w") as record:
            for name in sorted(results):
                first, second, problems = results[name]
                record.write(f"{name} {first} {second} {'; '.join(problems)} | {found[name][1]}\n")
        problems = {name: result[2] for name, result in results.items() if result[2] or result[0] is None}
        worst = max(results, key=lambda name: results[name][0] or 0)
        worst_second = max(results, key=lambda name: results[name][1] or 0)
        print(f"LANES = {lanes}: clean {clean} (B {results['clean'][1]}), bursts {results['bursts'][0]},"
              f" worst {results[worst][0]} ({worst}: {found[worst][1]}), bound {bound},"
              f" margin {bound - results[worst][0]}; worst of the second procedure {results[worst_second][1]}"
              f" ({worst_second}); {len(results)} inputs, {len(problems)} with other errors", flush=True)
        for name, lines in list(problems.items())[:5]:
            print(f"    {name}: {'; '.join(lines[:2]) or 'no figure'}")
        table.append((lanes, clean, results[worst][0], worst, found[worst][1], bound, bound - results[worst][0]))

    print("lanes | clean | worst | input | bound | margin")
    for lanes, clean, worst, name, text, bound, margin in table:
        print(f"{lanes} | {clean} | {worst} | {name}: {text} | {bound} | {margin}")


if __name__ == "__main__":
    main()
