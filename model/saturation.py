import argparse
import os
import sys

import numpy as np

from . import cov, jacobi, root, select
from .fixed import sat

COMMAND = "python3 -m model.saturation"
TABLE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     "tests", "cases", "saturation", "products.hex")
ORDER = 3
PEAK = 8000
LOW = -(1 << 31)
FULL = (0, 0xFFFF)


# HORNER WITH A CHOSEN LOW SATURATION

def horner_low(low, events=None):
    """root.horner, except that a real part below -2^31 becomes low; events collects those sums."""
    def add(a, b):
        re = a[0] + b[0]
        if re < LOW and events is not None:
            events.append(re)
        return (low if re < LOW else sat(re, root.HORNER)), sat(a[1] + b[1], root.HORNER)

    def horner(b, z):
        ext = [(re << 3, im << 3) for re, im in b]
        q = ext[root.DEGREE]
        r = (0, 0)
        for m in range(root.DEGREE - 1, -1, -1):
            r = add(root._mulz(r, z), q)
            q = add(root._mulz(q, z), ext[m])
        return q, r
    return horner


def records_with(b, horner):
    """Seed records of root.roots for coefficients b under another Horner sum."""
    original = root.horner
    root.horner = horner
    try:
        return [(s, *z, ok) for s in range(root.SEEDS) for z, ok, _ in [root.run_seed(b, s)]]
    finally:
        root.horner = original


# FLOATING-POINT ESTIMATE
# The search scores candidates on a floating-point copy of the solver and keeps only
# those in which some seed reaches a Horner sum below -8192 within four iterations.

WINDOWS = np.arange(root.SIZE)[:, None] + np.arange(cov.WINDOWS)[None, :]
MIRROR = np.eye(root.SIZE)[::-1]
START = np.exp(2j * np.pi * np.arange(root.SEEDS) / root.SEEDS)


def signal_space(x):
    total = np.zeros((root.SIZE, root.SIZE), complex)
    for path in x:
        hankel = path[WINDOWS]
        total += hankel @ hankel.conj().T
    total = total + MIRROR @ total.T @ MIRROR
    _, vectors = np.linalg.eigh(total / np.trace(total).real)
    return vectors[:, ::-1][:, :ORDER]


def polynomial(space):
    s = space @ space.conj().T
    c = [root.SIZE - np.trace(s).real] + [-sum(s[i, i + k] for i in range(root.SIZE - k))
                                          for k in range(1, root.SIZE)]
    b = np.zeros(root.DEGREE + 1, complex)
    for k in range(root.SIZE):
        b[root.SIZE - 1 + k] = c[k]
        b[root.SIZE - 1 - k] = np.conj(c[k])
    return b


def early_low(b, iterations=4):
    """Most negative real Horner sum in the first iterations of any seed, over 8192."""
    z = START.copy()
    alive = np.ones(root.SEEDS, bool)
    worst = np.zeros(root.SEEDS)
    for _ in range(iterations):
        q = b[root.DEGREE] * np.ones_like(z)
        r = np.zeros_like(z)
        low = np.zeros(z.shape)
        for m in range(root.DEGREE - 1, -1, -1):
            r = r * z + q
            q = q * z + b[m]
            low = np.minimum(low, np.minimum(r.real, q.real))
        worst = np.maximum(worst, np.where(alive, -low, 0))
        step = q / np.where(r == 0, 1e-30, r)
        step = np.clip(step.real, -2, 2) + 1j * np.clip(step.imag, -2, 2)
        new = z - step
        alive &= (abs(new.real) < 1.5) & (abs(new.imag) < 1.5)
        z = np.where(alive, new, z)
    return worst.max() / 8192


def score(x):
    return early_low(polynomial(signal_space(x)))


def to_products(x):
    scale = PEAK / np.max(np.abs(np.concatenate([x.real.ravel(), x.imag.ravel()])))
    return np.round(x.real * scale) + 1j * np.round(x.imag * scale)


# BIT-EXACT CHECK

def as_lists(x):
    return [[(int(value.real), int(value.imag)) for value in path] for path in x]


def outcomes(products):
    """First-path fields with the true saturation and with -1 in its place, and the count
    of saturated real parts."""
    diag, v = jacobi.solve(cov.covariance(products), 8)
    b = root.coefficients(v, root.signal_slots(diag, ORDER))
    events = []
    true = select.first_path(records_with(b, horner_low(LOW, events)), *FULL)
    return true, select.first_path(records_with(b, horner_low(-1)), *FULL), len(events)


def search(seed, iterations, out):
    rng = np.random.default_rng(seed)
    for restart in range(10 ** 6):
        x = to_products((rng.normal(size=(4, 72)) + 1j * rng.normal(size=(4, 72))) * 1000)
        best = score(x)
        step = 300
        for _ in range(iterations):
            trial = to_products(x + step * (rng.normal(size=x.shape) + 1j * rng.normal(size=x.shape)))
            value = score(trial)
            if value >= best:
                x, best = trial, value
            else:
                step = max(step * 0.995, 5)
            if best > 1.3:
                break
        if best < 1.0:
            continue

        # A few nearby product sets, because the jump into the corner is chaotic
        for attempt in range(6):
            candidate = x.copy()
            if attempt:
                for _ in range(8):
                    path, channel = rng.integers(4), rng.integers(72)
                    candidate[path][channel] += rng.integers(-3, 4) + 1j * rng.integers(-3, 4)
            true, low, events = outcomes(as_lists(candidate))
            out.write(f"restart {restart} attempt {attempt}: {events} saturated sums, {true} against {low}\n")
            out.flush()
            if true != low:
                return candidate
            if not events:
                break


def write_table(x, seed, path=TABLE):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(f"// generated by {COMMAND} --seed {seed}\n")
        out.write("// x[p][n] for p = 0..3, n = 0..71: real and imaginary 16-bit parts\n")
        for path_values in as_lists(x):
            for re, im in path_values:
                out.write(f"{re & 0xFFFF:04x} {im & 0xFFFF:04x}\n")


def main(argv):
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--seed", type=int, default=12)
    parser.add_argument("--iterations", type=int, default=800)
    parser.add_argument("--out", default=TABLE, help="table to write")
    args = parser.parse_args(argv)
    x = search(args.seed, args.iterations, sys.stdout)
    write_table(x, args.seed, args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main(sys.argv[1:])
