import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import cases, cordic, cov, ingest, jacobi, root, select, vectors  # noqa: E402
from model.cov import SIZE  # noqa: E402

DEFAULT_WINDOW = (12288, 21791)
WINDOWS = [DEFAULT_WINDOW, (0, 0xFFFF), (16000, 16800), (21791, 12288)]
HEADER = ("// '0 kind order lo hi gap' (kind 0 root and selector, kind 1 selector alone with records gap"
          " cycles apart, 0 for 30 and 82 cycles in turn), for kind 0: 8 lines '1 s diag', 64 lines '2 r s re im';"
          " 16 lines '3 index re im ok' (records expected from the root, or driven into the selector);"
          " for kind 0, '5 seed iteration z_re z_im delta_re delta_im' for each Newton iteration that the model"
          " runs; '4 found distance phase quality count'\n")


def line(*fields):
    return vectors.line(*fields) + "\n"


def scenario(phases, reflection=None):
    """Eigenvalues and V of the noise-free near-anchor procedure of the test cases."""
    scene = cases.issue_scene(phases, reflection)
    parts = scene.tones()
    x = [[ingest.product(*parts[(n, p)], 0x7FFF, 0) for n in range(ingest.CHANNELS)] for p in range(ingest.PATHS)]
    return jacobi.solve(cov.covariance(x), 8)


def zero_polynomial():
    """A V whose projector sums round every coefficient to zero, so p and p' vanish."""
    diag = [1000, 900] + [10] * (SIZE - 2)
    v = [[(0, 0)] * SIZE for _ in range(SIZE)]
    v[0][0] = ((1 << 19) - 1, (1 << 19) - 1)
    v[0][1] = (1448, 0)
    return diag, v


def failing_in_every_batch():
    """A V whose order-1 polynomial makes a seed of every batch diverge, with the seed of the same
    row in the next batch accepted, so that no failure may outlive its seed's row."""
    v = [[(0, 0)] * SIZE for _ in range(SIZE)]
    v[0][3] = (177465, -387540)
    v[7][3] = (-353590, -436365)
    return [0, 0, 0, 100, 0, 0, 0, 0], v


def most_negative(rng):
    """A solved matrix whose signal columns hold -2^19 in some parts, at order 3."""
    diag, v = vectors.solved(7, rng)
    slots = root.signal_slots(diag, 3)
    v = [list(row) for row in v]
    for index, (r, m) in enumerate((r, m) for r in range(SIZE) for m in slots):
        if index % 3 == 0:
            v[r][m] = (-(1 << 19), v[r][m][1])
        if index % 4 == 1:
            v[r][m] = (v[r][m][0], -(1 << 19))
    return diag, v


def select_magnitude(record):
    return cordic.select(record[1], record[2])[0]


def rounding_boundary(rng):
    """Records whose gain product has bit 19 set and whose magnitude is 8 below a multiple of 16,
    so that the quality changes with the rounding of the product."""
    records = []
    while len(records) < root.SEEDS:
        z = (rng.randint(-393215, 393215), rng.randint(-393215, 393215))
        x22, _, _ = cordic.vector_raw(*z)
        product = x22 * cordic.GAIN_INV
        magnitude = select_magnitude((0, *z))
        if (product >> 19) & 1 and (magnitude + 8) % 16 == 0:
            records.append((len(records), z[0], z[1], True))
    return records


def diverging(rng):
    """A solved matrix and order for which at least one seed leaves the 1.5 box."""
    for index in range(40):
        diag, v = vectors.solved(index, rng)
        for order in (1, 2, 3):
            b = root.coefficients(v, root.signal_slots(diag, order))
            if any(root.run_seed(b, s)[2] == "diverged" for s in range(root.SEEDS)):
                return diag, v, order
    raise SystemExit("no diverging seed found")


# WRITERS

def write_chain(out, label, diag, v, order, window, breaking=False):
    records = root.roots(diag, v, order)
    result = select.first_path(records, *window)
    if breaking:
        index, re, im, ok = records[5]
        records[5] = (index, re ^ 1, im, ok)
    reasons = [root.run_seed(root.coefficients(v, root.signal_slots(diag, order)), s)[2] for s in range(root.SEEDS)]
    print(f"{label}: order {order}, window {window}, accepted {sum(r[3] for r in records)},"
          f" diverged {reasons.count('diverged')}, zero derivative {reasons.count('zero derivative')},"
          f" step rejected {sum(r.startswith('step') for r in reasons)}, result {result}")
    out.write(f"// {label}\n")
    out.write(line((0, 4), (0, 4), (order, 4), (window[0], 16), (window[1], 16), (0, 8)))
    for s in range(SIZE):
        out.write(line((1, 4), (s, 4), (diag[s], 20)))
    for r in range(SIZE):
        for s in range(SIZE):
            out.write(line((2, 4), (r, 4), (s, 4), (v[r][s][0], 20), (v[r][s][1], 20)))
    write_records(out, records)
    b = root.coefficients(v, root.signal_slots(diag, order))
    for s in range(root.SEEDS):
        trace = []
        root.run_seed(b, s, trace)
        for iteration, (z, delta) in enumerate(trace):
            out.write(line((5, 4), (s, 4), (iteration, 4), (z[0], 20), (z[1], 20), (delta[0], 20), (delta[1], 20)) + "\n")
    write_result(out, result)


def write_alone(out, label, records, window, gap):
    result = select.first_path(records, *window)
    out.write(f"// {label}\n")
    out.write(line((0, 4), (1, 4), (0, 4), (window[0], 16), (window[1], 16), (gap, 8)))
    write_records(out, records)
    write_result(out, result)


def write_records(out, records):
    for index, re, im, ok in records:
        out.write(line((3, 4), (index, 4), (re, 20), (im, 20), (int(ok), 4)))


def write_result(out, result):
    found, distance, phase, quality, count = result
    out.write(line((4, 4), (int(found), 4), (distance, 16), (phase, 16), (quality, 16), (count, 8)))


# MODEL UNIT VECTORS

def fields_of(path):
    """Hex fields of every line of a model.vectors file, comments skipped."""
    with open(path) as text:
        for row in text:
            if row.strip() and not row.startswith("//"):
                yield [int(field, 16) for field in row.split()]


def convert_root(out, path):
    """Chained vectors from 'python3 -m model.vectors root', with the default window."""
    rows = list(fields_of(path))
    step = 1 + SIZE + SIZE * SIZE + root.SEEDS
    for start in range(0, len(rows), step):
        block = rows[start:start + step]
        order = block[0][1]
        diag = [signed(row[2], 20) for row in block[1:1 + SIZE]]
        v = [[None] * SIZE for _ in range(SIZE)]
        for row in block[1 + SIZE:1 + SIZE + SIZE * SIZE]:
            v[row[1]][row[2]] = (signed(row[3], 20), signed(row[4], 20))
        write_chain(out, f"model root vector {start // step}", diag, v, order, DEFAULT_WINDOW)


def convert_select(out, path):
    """Selector vectors from 'python3 -m model.vectors select'."""
    rows = list(fields_of(path))
    step = 2 + root.SEEDS
    for start in range(0, len(rows), step):
        block = rows[start:start + step]
        records = [(row[1], signed(row[2], 20), signed(row[3], 20), bool(row[4])) for row in block[1:1 + root.SEEDS]]
        write_alone(out, f"model select vector {start // step}", records, (block[0][1], block[0][2]), 35)


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=9)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model-root", help="file written by python3 -m model.vectors root")
    parser.add_argument("--model-select", help="file written by python3 -m model.vectors select")
    parser.add_argument("--break", dest="breaking", action="store_true",
                        help="perturb one expected record so that the bench must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    with open(args.out, "w") as out:
        out.write(f"// generated by python3 tests/unit/root/vectors.py {args.out} --count {args.count}"
                  f" --seed {args.seed}{' --break' if args.breaking else ''}\n")
        out.write(HEADER)

        # ISSUE CASES AND CONSTRUCTED POLYNOMIALS
        diag, v = scenario([3.69])
        write_chain(out, "noise-free path at delay phase 3.69 rad", diag, v, 1, DEFAULT_WINDOW,
                    breaking=args.breaking)
        write_chain(out, "same, empty window", diag, v, 1, (21791, 12288))
        diag, v = scenario([-0.01, 0.30], (0.5, math.pi))
        write_chain(out, "direct path at -0.01 rad, reflection 0.5 at 0.30 rad and phase pi", diag, v, 2,
                    DEFAULT_WINDOW)
        diag, v = zero_polynomial()
        write_chain(out, "all coefficients zero", diag, v, 2, DEFAULT_WINDOW)
        diag, v, order = diverging(rng)
        write_chain(out, "diverging seed", diag, v, order, DEFAULT_WINDOW)
        diag, v = failing_in_every_batch()
        write_chain(out, "a diverging seed in every batch, the next seed of its row accepted", diag, v, 1,
                    (0, 0xFFFF))
        diag, v = most_negative(rng)
        write_chain(out, "V parts of -2^19 in the signal columns, order 3", diag, v, 3, (0, 0xFFFF))

        # SOLVED MATRICES
        for index in range(args.count):
            diag, v = vectors.solved(index + 100, rng)
            write_chain(out, f"solved matrix {index}", diag, v, index % 3 + 1, WINDOWS[index % len(WINDOWS)])

        # SELECTOR ALONE
        for index in range(args.count):
            records = [(s, rng.randint(-393215, 393215), rng.randint(-393215, 393215), rng.random() < 0.7)
                       for s in range(root.SEEDS)]
            window = (0, 0xFFFF) if index % 2 else (rng.randint(4000, 17000), rng.randint(15000, 30000))
            write_alone(out, f"random records {index}", records, window, [35, 0, 36, 50][index % 4])
        twin = (rng.randint(-300000, 300000), rng.randint(-300000, 300000))
        records = [(s, *twin, True) if s in (3, 11) else (s, 200000, 100000, False) for s in range(root.SEEDS)]
        write_alone(out, "equal roots at seeds 3 and 11", records, (0, 0xFFFF), 35)
        records = [(s, 262144 if s == 7 else -1000, -1 if s == 7 else 900, True) for s in range(root.SEEDS)]
        write_alone(out, "roots beside zero delay and near zero magnitude", records, (0, 0xFFFF), 0)
        write_alone(out, "no accepted seed", [(s, 1000, 1000, False) for s in range(root.SEEDS)], DEFAULT_WINDOW, 35)
        corner = 393215
        records = [(s, corner * (1 if s & 1 else -1), corner * (1 if s & 2 else -1), True) for s in range(4)]
        records += [(s, (corner, 0, -corner, 0)[s % 4], (0, corner, 0, -corner)[s % 4], True) for s in range(4, 8)]
        records += [(s, corner - s, corner - 3 * s, s % 3 != 0) for s in range(8, root.SEEDS)]
        write_alone(out, "roots at the corners of the 1.5 box, the largest x22", records, (0, 0xFFFF), 0)
        records = rounding_boundary(rng)
        write_alone(out, "magnitudes whose rounding bit decides the quality", records, (0, 0xFFFF), 0)
        quality = (select_magnitude(records[0]) + 8) >> 4
        write_alone(out, "the same, window starting at the first seed's quality", records, (quality, 0xFFFF), 0)

        if args.model_root:
            convert_root(out, args.model_root)
        if args.model_select:
            convert_select(out, args.model_select)


if __name__ == "__main__":
    main()
