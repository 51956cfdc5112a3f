import argparse
import math
import random
import sys

from . import cases, channel, cordic, cov, jacobi, root, select, stream
from .cov import SIZE, upper_order
from .fixed import RangeError
from .ingest import product

SINGLE_LIMIT = 0.40
TWO_LIMIT = 0.60
LSB_METRES = 150.0 / 65536


def measure(paths, order, seed, strict=False):
    """Run one noise-free calibrated procedure; returns the result fields."""
    scene = channel.Scenario(seed, paths, offsets=True)
    words = scene.phasor_words() + [stream.settings(order, 8)] + scene.tone_words() + [stream.end()]
    out, _ = stream.run(words, strict)
    return stream.result_fields(out[0])


# CHECK A DISTANCE ERROR

def distance_grid():
    single = [(1.0 + 3.0 * k,) for k in range(47)]
    rng = random.Random(17)
    two = []
    for first in [1.0 + 7.0 * k for k in range(18)]:
        for gap in (15.0, 30.0, 60.0):
            if first + gap <= 144.0:
                two.append((first, first + gap, rng.uniform(-math.pi, math.pi)))
    return single, two


def check_distance(verbose):
    single, two = distance_grid()
    worst = {"single": 0.0, "two": 0.0}
    failures = 0
    for index, (distance,) in enumerate(single):
        fields = measure([(distance, 1.0, 0.0)], 1, 1000 + index)
        error = fields["distance"] * LSB_METRES - distance if fields["status"] == 0 else math.inf
        worst["single"] = max(worst["single"], abs(error))
        if verbose:
            print(f"  single {distance:6.1f} m  error {error:+.3f} m  count {fields['count']}")
    for index, (first, second, phase) in enumerate(two):
        fields = measure([(first, 1.0, 0.0), (second, 0.7, phase)], 2, 2000 + index)
        error = fields["distance"] * LSB_METRES - first if fields["status"] == 0 else math.inf
        worst["two"] = max(worst["two"], abs(error))
        if verbose:
            print(f"  two {first:6.1f} m + {second:6.1f} m  error {error:+.3f} m  count {fields['count']}")
    print(f"  single path, {len(single)} distances 1 to 139 m: worst error {worst['single']:.3f} m"
          f" (limit {SINGLE_LIMIT} m)")
    print(f"  two paths, {len(two)} pairs 15 to 60 m apart, second at 0.7: worst error {worst['two']:.3f} m"
          f" (limit {TWO_LIMIT} m)")
    failures += worst["single"] > SINGLE_LIMIT
    failures += worst["two"] > TWO_LIMIT
    return failures == 0


# CHECK B FULL-SCALE PATH

def check_fullscale(verbose):
    passed = True
    for index, distance in enumerate([0.5, 17.0, 42.0, 99.0, 137.0]):
        scene = channel.Scenario(3000 + index, [(distance, 1.0, 0.0)], level=2047)
        words = [stream.settings(1, 8)] + scene.tone_words() + [stream.end()]
        try:
            out, _ = stream.run(words, strict=True)
            fields = stream.result_fields(out[0])
            print(f"  full-scale path {distance:5.1f} m: 20-bit check passed, distance"
                  f" {fields['distance'] * LSB_METRES:.2f} m")
        except RangeError as error:
            print(f"  full-scale path {distance:5.1f} m: {error}")
            passed = False

    # Largest product on every tone
    x = [[(-16380, 16380)] * 72 for _ in range(4)]
    entries = cov.covariance(x)
    try:
        jacobi.solve(entries, 8, strict=True)
        print(f"  constant largest product: 20-bit check passed, a[0] = {entries[0][0]}")
    except RangeError as error:
        print(f"  constant largest product: {error}")
        passed = False
    return passed


# CHECK C QUADRANTS AND CONVERGENCE

def cordic_quadrants(verbose):
    worst_magnitude = worst_angle = worst_residual = 0
    vectors = [(-200000, 40000)]
    for radius in (203961, 131072, 60000, 5000):
        for degree in range(0, 360, 3):
            angle = math.radians(degree + 0.5)
            vectors.append((round(radius * math.cos(angle)), round(radius * math.sin(angle))))
    for x, y in vectors:
        magnitude, bits = cordic.vector(x, y)
        _, residual = cordic.rotate(x, y, bits, 0)
        _, a20 = cordic.select(x, y)
        true = math.hypot(x, y)
        error = (a20 - math.atan2(y, x) / (2 * math.pi) * cordic.TURN + cordic.TURN / 2) % cordic.TURN - cordic.TURN / 2
        worst_magnitude = max(worst_magnitude, abs(magnitude - true))
        worst_angle = max(worst_angle, abs(error) * true / cordic.TURN * 2 * math.pi)
        worst_residual = max(worst_residual, abs(residual))
        if (x, y) == (-200000, 40000):
            print(f"  a_pq = -200000 + 40000j: |a_pq| {magnitude} (exact {true:.0f}), follower residual y {residual}")
    print(f"  {len(vectors)} vectors over four quadrants: worst magnitude error {worst_magnitude:.1f} LSB,"
          f" worst angle error {worst_angle:.2f} LSB at the radius, worst follower residual {worst_residual} LSB")
    return worst_magnitude <= 8 and worst_residual <= 8 and worst_angle <= 8


def unbalanced_entries():
    """Rank-one matrix, a_qq < a_pp on every pair, a_01 at 168.7 degrees, plus a small noise floor."""
    step = math.atan2(40000, -200000)
    weights = [1.0 - 0.09 * i for i in range(SIZE)]
    vector = [weights[i] * complex(math.cos(-step * i), math.sin(-step * i)) for i in range(SIZE)]
    scale = 120000 / sum(w * w for w in weights)
    entries = []
    for i, j in upper_order():
        value = scale * vector[i] * vector[j].conjugate() + (900 if i == j else 0)
        entries.append((round(value.real), 0 if i == j else round(value.imag)))
    return entries


def convergence(entries, sweeps, label):
    norms = []
    negative = [0]
    original = jacobi.leader_passes

    def counting(alpha, beta, a, strict=False):
        negative[0] += beta < alpha
        return original(alpha, beta, a, strict)

    jacobi.leader_passes = counting
    try:
        jacobi.solve(entries, sweeps, strict=True, log=lambda sweep, norm: norms.append(norm))
    finally:
        jacobi.leader_passes = original
    text = " ".join(f"{norm:.0f}" for norm in norms)
    print(f"  {label}: off-diagonal norm per sweep {text}; {negative[0]} of {sweeps * 28} rotations had a_qq < a_pp")
    return norms, negative[0]


def notched_entries():
    scene = channel.Scenario(4000, [(60.0, 1.0, 0.0), (90.0, 0.7, 2.5)], snr_db=40,
                             profile=lambda n: 0.15 + 0.85 * min(1.0, n / 20.0), carrier=0.9)
    parts = scene.tones()
    x = [[product(*parts[(n, p)], 0x7FFF, 0) for n in range(72)] for p in range(4)]
    return cov.covariance(x)


def check_quadrants(verbose):
    passed = cordic_quadrants(verbose)
    entries = unbalanced_entries()
    print(f"  a_00 {entries[0][0]}, a_11 {entries[8][0]}, a_01 {entries[1][0]} + {entries[1][1]}j")
    for label, matrix in [("rank one, a_qq < a_pp", entries), ("notched channel scenario", notched_entries())]:
        norms, negative = convergence(matrix, 8, label)
        passed = passed and negative > 0 and norms[-1] <= 0.002 * norms[0] + 200
    return passed


# CHECK D ISSUE CASE 1

def seed_table(b, lo, hi):
    rows = []
    for s in range(root.SEEDS):
        trace = []
        z, ok, reason = root.run_seed(b, s, trace)
        m, a20 = cordic.select(*z)
        quality = (m + 8) >> 4
        rows.append((s, z, ok, reason, quality, select.delay_angle(a20)))
    return rows


def issue_run(phases, reflection, order):
    scene = cases.issue_scene(phases, reflection)
    words = [stream.settings(order, 8)] + scene.tone_words() + [stream.end()]
    out, _ = stream.run(words)
    fields = stream.result_fields(out[0])
    parts = scene.tones()
    x = [[product(*parts[(n, p)], 0x7FFF, 0) for n in range(72)] for p in range(4)]
    diag, v = jacobi.solve(cov.covariance(x), 8)
    b = root.coefficients(v, root.signal_slots(diag, order))
    return fields, seed_table(b, 12288, 21791)


def print_seeds(rows):
    for s, z, ok, reason, quality, psi in rows:
        window = "in window" if 12288 <= quality <= 21791 else "outside window"
        print(f"    seed {s:2d}: z = {z[0] / 2 ** 18:+.4f} {z[1] / 2 ** 18:+.4f}j, |z| {quality / 16384:.3f}"
              f" ({window}), delay {psi * 2 * math.pi / 2 ** 20:+.3f} rad, {reason}")


def check_issue_one(verbose):
    fields, rows = issue_run([3.69], None, 1)
    print("  noise-free path at delay phase 3.69 rad, order 1, window 0.75 to 1.33:")
    print_seeds(rows)
    rejected = [s for s, _, ok, reason, quality, _ in rows if reason.startswith("step") and 12288 <= quality <= 21791]
    truth = channel.distance_of(3.69)
    reported = fields["distance"] * LSB_METRES
    print(f"  seeds in the window rejected by the step limit: {rejected or 'none'}")
    print(f"  reported {reported:.2f} m, path {truth:.2f} m, status {fields['status']}, count {fields['count']}")
    return fields["status"] == 0 and abs(reported - truth) <= SINGLE_LIMIT


# CHECK E ISSUE CASE 2

def check_issue_two(verbose):
    # A lone direct path slightly below zero delay must give distance 0.
    fields, rows = issue_run([-0.01], None, 1)
    print("  direct path alone at -0.01 rad, order 1:")
    print_seeds(rows)
    print(f"  reported distance {fields['distance']} LSB, status {fields['status']}, count {fields['count']}")
    passed = fields["status"] == 0 and fields["distance"] == 0

    fields, rows = issue_run([-0.01, 0.30], (0.5, math.pi), 2)
    print("  direct path at -0.01 rad, reflection 0.5 at 0.30 rad and phase pi, order 2:")
    print_seeds(rows)
    print(f"  reported distance {fields['distance']} LSB, status {fields['status']}, count {fields['count']}")

    # Reflection phase swept; the direct path must win, at distance 0 or a small positive bias
    worst = fields["distance"] * LSB_METRES if fields["status"] == 0 else math.inf
    zeros = int(worst == 0)
    for step in range(8):
        fields, _ = issue_run([-0.01, 0.30], (0.7, step * math.pi / 4), 2)
        metres = fields["distance"] * LSB_METRES if fields["status"] == 0 else math.inf
        zeros += metres == 0
        worst = max(worst, metres)
    print(f"  reflection 0.5 at phase pi and 0.7 at 8 phases: distance 0 in {zeros} of 9, worst {worst:.2f} m"
          f" (reflection at {channel.distance_of(0.30):.2f} m)")
    return passed and worst < channel.distance_of(0.30) / 2


CHECKS = {"distance": check_distance, "fullscale": check_fullscale, "quadrants": check_quadrants,
          "issue1": check_issue_one, "issue2": check_issue_two}


# PERTURBATIONS

def vector_without_quadrant(x, y, fraction=0):
    x, y = x << fraction, y << fraction
    angle = 0
    bits = 0
    for i in range(cordic.MICRO_ROTATIONS):
        direction = 1 if y < 0 else 0
        bits |= direction << i
        angle += -cordic.ATAN[i] if direction else cordic.ATAN[i]
        x, y = cordic.micro_rotation(x, y, i, direction)
    return x, bits, angle


def perturb(name):
    if name == "quadrant":
        cordic.vector_raw = vector_without_quadrant
    elif name == "conjugate":
        jacobi.wrap = lambda value, width: -value
    elif name == "trace":
        cov.TRACE_BITS = 20
    elif name == "steplimit":
        root.STEP_LIMIT = 1 << 19
    elif name == "guard":
        select.GUARD = 0


BREAKS = ["quadrant", "conjugate", "trace", "steplimit", "guard"]


def main(argv):
    parser = argparse.ArgumentParser(prog="python3 -m model.check")
    parser.add_argument("checks", nargs="*", choices=[[]] + list(CHECKS), metavar="CHECK")
    parser.add_argument("--break", dest="perturbation", choices=BREAKS)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args(argv)
    if args.perturbation:
        perturb(args.perturbation)
        print(f"perturbation: {args.perturbation}")
    failed = []
    for name in args.checks or list(CHECKS):
        print(f"{name}:")
        try:
            passed = CHECKS[name](args.verbose)
        except RangeError as error:
            print(f"  {error}")
            passed = False
        print(f"  {'PASS' if passed else 'FAIL'}")
        if not passed:
            failed.append(name)
    print(f"MODEL CHECK {'FAIL ' + ' '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
