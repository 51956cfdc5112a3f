"""Edge vectors for the covariance builder, in the line format of model.vectors cov."""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import cov  # noqa: E402

CHANNELS = 72
PATHS = 4
FULL = 32767


def clamp16(value):
    return max(-32768, min(32767, value))


def rotating(amplitude, step):
    """x[n] = amplitude * exp(j * step * n), rounded to 16-bit parts."""
    return [(clamp16(round(amplitude * math.cos(step * n))), clamp16(round(amplitude * math.sin(step * n))))
            for n in range(CHANNELS)]


def silent():
    return [(0, 0)] * CHANNELS


def spike(channel, value):
    path = silent()
    path[channel] = value
    return path


# CASES

def corner_path(turns):
    """(-32768, -32768) turned by a quarter turn per channel, times turns[n]."""
    path = []
    for n in range(CHANNELS):
        value = complex(-32768, -32768) * (1j ** n) * turns[n]
        path.append((clamp16(int(value.real)), clamp16(int(value.imag))))
    return path


def saturate_then_fall(rng):
    """Lag sums reach the positive limit late in path 3, then its last channels pull them back."""
    constant = [(-32768, -32768)] * CHANNELS
    late = [(-32768, -32768)] * 67 + [(32767, 32767)] * 5
    return [constant, constant, constant, late]


def quadrature(rng):
    """Lag products turn by a quarter turn per lag, so imaginary sums saturate in both signs."""
    forward = corner_path([1] * CHANNELS)
    late = corner_path([1] * 66 + [-1] * 6)
    return [forward, forward, forward, late]


def opposite_corners(rng):
    """Full-scale corners with random signs, so sums saturate and recover in any order."""
    corners = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767)]
    base = [rng.choice(corners) for _ in range(CHANNELS)]
    flipped = [(clamp16(-re), clamp16(-im)) for re, im in base]
    return [base, base, base, flipped]


def first_channel_only(rng):
    """Only x_0[0] is set: T = 2, the smallest trace, so s = -15."""
    return [spike(0, (1, 0))] + [silent() for _ in range(PATHS - 1)]


def last_channel_only(rng):
    """Only x_3[71] is set: it lies in the window of (7, 7) alone."""
    return [silent() for _ in range(PATHS - 1)] + [spike(71, (0, -1))]


def window_edges(rng):
    """Random products on the channels where windows start and end, zero in between."""
    paths = []
    for _ in range(PATHS):
        path = silent()
        for n in list(range(0, 8)) + list(range(64, CHANNELS)):
            path[n] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        paths.append(path)
    return paths


def one_path_tone(rng):
    """A single clean tone on path 2 at a random delay, the other paths silent."""
    step = rng.uniform(-math.pi, math.pi)
    amplitude = rng.choice([3, 200, 30000])
    return [silent(), silent(), rotating(amplitude, step), silent()]


def lag_turning(lag, turn):
    """x[n] turns by turn every lag channels, so every lag-k product is |x|^2 * conj(turn).

    Paths 0 to 2 bring the sums of that lag near the limit, and path 3 saturates them. Its
    channels from 63 + lag on are negated, so that the sum of (0, lag) falls back after it
    saturated.
    """
    def case(rng):
        forward = corner_path_by(lambda n: turn ** (n // lag))
        late = corner_path_by(lambda n: turn ** (n // lag) * (1 if n < 63 + lag else -1))
        return [forward, forward, forward, late]
    case.__name__ = f"lag_{lag}_turning_{turn}"
    return case


def corner_path_by(factor):
    path = []
    for n in range(CHANNELS):
        value = complex(-32768, -32768) * factor(n)
        path.append((clamp16(round(value.real)), clamp16(round(value.imag))))
    return path


CASES = [saturate_then_fall, quadrature, opposite_corners, first_channel_only, last_channel_only,
         window_edges, one_path_tone]
CASES += [lag_turning(lag, turn) for lag in range(1, 8) for turn in (1, -1, 1j, -1j)]


# SATURATION COVERAGE
# Saturation makes the order of additions part of the result, so the cases must saturate a sum
# of every lag, in both passes, in every part and sign that the lag can reach. The lag-0 sums
# are real and never negative.

def exact_sums(x):
    sums = {}
    for i, j in cov.upper_order():
        lag = j - i
        re = im = 0
        for path in x:
            for n in range(i, i + cov.WINDOWS):
                ar, ai = path[n]
                br, bi = path[n + lag]
                re += ar * br + ai * bi
                im += ai * br - ar * bi
        sums[(i, j)] = (re, im)
    return sums


def saturated(x):
    """(lag, part, sign) of every sum that saturation changed."""
    found = set()
    limited = cov.accumulate(x)
    for (i, j), exact in exact_sums(x).items():
        for part in range(2):
            if limited[i][j][part] != exact[part]:
                found.add((j - i, "re im".split()[part], "+" if exact[part] > 0 else "-"))
    return found


def required():
    need = {(0, "re", "+")}
    for lag in range(1, 8):
        need |= {(lag, part, sign) for part in ("re", "im") for sign in "+-"}
    return need




def hexof(value, bits):
    return format(value & ((1 << bits) - 1), f"0{(bits + 3) // 4}x")


def write(out, x, entries, broken):
    for p in range(PATHS):
        for n in range(CHANNELS):
            out.write(f"0 {p:x} {n:02x} {hexof(x[p][n][0], 16)} {hexof(x[p][n][1], 16)}\n")
    for k in range(36):
        re, im = entries[k] if entries else (0, 0)
        if broken and k == 17:
            re ^= 1
        out.write(f"1 {k:02x} {hexof(re, 20)} {hexof(im, 20)}\n")
    out.write(f"2 {1 if entries is None else 0}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    covered = set()
    with open(args.out, "w") as out:
        out.write(f"// generated by python3 tests/unit/cov/vectors.py --seed {args.seed}, expected entries from model.cov\n")
        for index, case in enumerate(CASES):
            x = case(rng)
            covered |= saturated(x)
            write(out, x, cov.covariance(x), args.broken and index == 0)
    missing = sorted(required() - covered)
    if missing:
        sys.exit(f"the cases saturate no sum of {missing}")


if __name__ == "__main__":
    main()
