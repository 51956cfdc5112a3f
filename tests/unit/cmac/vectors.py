import argparse
import math
from fractions import Fraction
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import root, vectors  # noqa: E402
from model.fixed import sat  # noqa: E402

HIGH = (1 << 31) - 1
LOW = -(1 << 31)
A_MIN, A_MAX = LOW, HIGH
B_MIN, B_MAX = -(1 << 19), (1 << 19) - 1
FRACTION = 18
HALF = 1 << (FRACTION - 1)
SUM_START = 1 << 20
TRACE = 8 << 36
QUANTUM = 21
COEFF_HIGH = (1 << 19) - 1
COEFF_LOW = -(1 << 19)
BOUNDS = {"high": HIGH, "low": LOW}
SETTINGS = [(conj, rounding) for conj in (0, 1) for rounding in (0, 1)]
HEADER = ("// '0 count' once, then one line per operation, issued every second cycle: '1 a_re a_im b_re b_im"
          " conj accumulate round start trace addend_re addend_im reuse exact_re exact_im quantised_re"
          " quantised_im sum_re sum_im reuse_re reuse_im', or '2' for two idle cycles. An operation with"
          " accumulate follows its predecessor directly. reuse adds the held product to the sum in the"
          " cycle after the add stage\n")


# REFERENCE

def effective(b, conj):
    return (b[0], -b[1]) if conj else b


def product(a, b, conj):
    br, bi = effective(b, conj)
    return a[0] * br - a[1] * bi, a[0] * bi + a[1] * br


def base(rounding, start, trace):
    """Start value of the accumulator: one bit per constant."""
    value = (HALF if rounding else 0) + (SUM_START if start else 0)
    return value + (TRACE if trace else 0), value


def exact(a, b, conj, rounding, start=0, trace=0, previous=None):
    """exact_re and exact_im: the start value, or the previous exact result, plus the product."""
    re, im = product(a, b, conj)
    if previous is not None:
        return previous[0] + re, previous[1] + im
    first = base(rounding, start, trace)
    return first[0] + re, first[1] + im


def scaled_product(value):
    """Q13.18 product of an exact result, saturated to 32 bits as root._mulz does."""
    return sat(value[0] >> FRACTION, root.HORNER), sat(value[1] >> FRACTION, root.HORNER)


def quantised(value):
    """sat20(exact >>> 21), the projector coefficient of model.root.coefficients."""
    return sat(value[0] >> QUANTUM, root.COEFF), sat(value[1] >> QUANTUM, root.COEFF)


def product_term(a, b, conj, rounding):
    """Q13.18 product before the addend, as the model forms it for a Horner step."""
    if rounding:
        return root._mulz(a, effective(b, conj))
    return scaled_product(exact(a, b, conj, 0))


def scaled(a, b, conj, rounding):
    """Q13.18 product before its saturation."""
    return tuple(value >> FRACTION for value in exact(a, b, conj, rounding))


# OPERAND SOLVER

def euclid(x, y):
    """(g, s, t) with s * x + t * y = g = gcd(x, y)."""
    old_r, r = abs(x), abs(y)
    old_s, s = 1, 0
    old_t, t = 0, 1
    while r:
        quotient = old_r // r
        old_r, r = r, old_r - quotient * r
        old_s, s = s, old_s - quotient * s
        old_t, t = t, old_t - quotient * t
    return old_r, old_s * (1 if x >= 0 else -1), old_t * (1 if y >= 0 else -1)


def solve(part, target, b, conj, rng):
    """a such that the chosen part of the product before rounding equals target, or None."""
    br, bi = effective(b, conj)
    # re = a_re * br - a_im * bi and im = a_re * bi + a_im * br
    first, second = (br, -bi) if part == "re" else (bi, br)
    g, s, t = euclid(first, second)
    if g == 0 or target % g:
        return None
    first, second, target = first // g, second // g, target // g
    x0, y0 = s * target, t * target
    # Walk along x = x0 + k * second, y = y0 - k * first to the point nearest the minimum norm.
    norm = first * first + second * second
    k = round(Fraction(target * first - x0 * norm, norm * second)) if second else 0
    k += rng.randint(-2, 2)
    x, y = x0 + k * second, y0 - k * first
    if not (A_MIN <= x <= A_MAX and A_MIN <= y <= A_MAX):
        return None
    return x, y


def large_b(rng):
    """b with both parts of magnitude 2^18 or more, so that every Q13.18 target is reachable."""
    while True:
        b = tuple(rng.choice((-1, 1)) * rng.randint(1 << 18, B_MAX) for _ in range(2))
        if math.gcd(*b) == 1:
            return b


def with_product(part, value, conj, rounding, rng):
    """Operands whose chosen part of exact (the rounding offset included) equals value."""
    offset = HALF if rounding else 0
    while True:
        b = large_b(rng)
        a = solve(part, value - offset, b, conj, rng)
        if a is not None:
            assert exact(a, b, conj, rounding)[0 if part == "re" else 1] == value
            return a, b


def random_word(rng, scales):
    scale = rng.choice(scales)
    return rng.randint(-(1 << scale), (1 << scale) - 1)


def random_operands(rng):
    a = tuple(random_word(rng, [31, 28, 24, 18, 8]) for _ in range(2))
    b = tuple(random_word(rng, [19, 18, 16, 10, 2]) for _ in range(2))
    addend = tuple(random_word(rng, [31, 30, 24, 12, 0]) for _ in range(2))
    return a, b, rng.randrange(2), rng.randrange(2), addend


# STREAM

class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.count = 0
        self.seen = {}
        self.last_exact = None

    def group(self, label):
        self.lines.append(f"// {label}\n")

    def vector(self, a, b, conj, rounding, addend, start=0, trace=0, accumulate=0, reuse=0):
        previous = self.last_exact if accumulate else None
        assert not accumulate or previous is not None
        value = exact(a, b, conj, rounding, start, trace, previous)
        term = scaled_product(value)
        total = root._add(term, addend)
        again = root._add(term, total)
        if rounding and not (accumulate or start or trace):
            assert total == root._add(product_term(a, b, conj, rounding), addend)
        level = quantised(value)
        self.note(value, term, total, again, addend, reuse, level, conj, rounding, start, trace, accumulate)
        fields = [(1, 4), (a[0], 32), (a[1], 32), (b[0], 20), (b[1], 20), (conj, 4), (accumulate, 4),
                  (rounding, 4), (start, 4), (trace, 4), (addend[0], 32), (addend[1], 32), (reuse, 4),
                  (value[0], 54), (value[1], 54), (level[0], 20), (level[1], 20), (total[0], 32), (total[1], 32),
                  (again[0], 32), (again[1], 32)]
        self.lines.append(vectors.line(*fields) + "\n")
        self.count += 1
        self.last_exact = value

    def idle(self, count=1):
        for _ in range(count):
            self.lines.append("2\n")
        self.last_exact = None

    def note(self, value, term, total, again, addend, reuse, level, conj, rounding, start, trace, accumulate):
        """Count the saturation events of each part, stage and bound."""
        for index, part in enumerate(("re", "im")):
            stages = [("product", value[index] >> FRACTION), ("addend", term[index] + addend[index])]
            if reuse:
                stages.append(("reuse", term[index] + total[index]))
            for stage, number in stages:
                for name, bound in BOUNDS.items():
                    if number == bound:
                        self.tally(f"{part} {stage} at {name} bound")
                    elif number == bound + 1 or number == bound - 1:
                        self.tally(f"{part} {stage} {number - bound:+d} from {name} bound")
                if number > HIGH:
                    self.tally(f"{part} {stage} saturates high")
                if number < LOW:
                    self.tally(f"{part} {stage} saturates low")
            coefficient = value[index] >> QUANTUM
            for name, bound in (("high", COEFF_HIGH), ("low", COEFF_LOW)):
                if coefficient == bound:
                    self.tally(f"{part} coefficient at {name} bound")
                elif abs(coefficient - bound) == 1:
                    self.tally(f"{part} coefficient {coefficient - bound:+d} from {name} bound")
        mode = "accumulate" if accumulate else f"round {rounding} start {start} trace {trace}"
        self.tally(f"conj {conj}, {mode}")

    def tally(self, key):
        self.seen[key] = self.seen.get(key, 0) + 1


# GROUPS

def random_group(stream, count):
    stream.group(f"{count} random operand sets, random conj, start value, accumulation and reuse, idle cycles"
                 " between some")
    chain = 0
    for _ in range(count):
        a, b, conj, rounding, addend = random_operands(stream.rng)
        start, trace = stream.rng.randrange(2), stream.rng.randrange(2)
        accumulate = int(stream.last_exact is not None and chain < 3 and stream.rng.random() < 0.3)
        chain = chain + 1 if accumulate else 0
        stream.vector(a, b, conj, rounding, addend, start, trace, accumulate, stream.rng.randrange(2))
        if stream.rng.random() < 0.1:
            stream.idle(stream.rng.randint(1, 3))


def projector_group(stream, rng):
    """Projector sums as the engine forms them: the first term from 2^20, or 8 * 2^36 + 2^20 for
    lag 0, then terms that accumulate, a the negated first word and b the second, conjugated."""
    stream.group("projector sums of 1 to 24 terms from each start value, back to back")
    for length in (1, 2, 3, 7, 8, 16, 24, 24):
        for trace in (0, 1):
            for index in range(length):
                v = (rng.randint(B_MIN, B_MAX), rng.randint(B_MIN, B_MAX))
                w = (rng.randint(B_MIN, B_MAX), rng.randint(B_MIN, B_MAX))
                a = (-v[0], -v[1])
                if index == 0:
                    stream.vector(a, w, 1, 0, (0, 0), start=1, trace=trace)
                else:
                    stream.vector(a, w, 1, 0, (0, 0), accumulate=1)
    stream.idle(2)
    stream.group("an accumulation from each start value of the Horner and division steps")
    for rounding, start, trace in ((0, 0, 0), (1, 0, 0), (0, 1, 0), (0, 1, 1), (1, 1, 1)):
        for index in range(4):
            a, b, conj, _, addend = random_operands(rng)
            if index == 0:
                stream.vector(a, b, conj, rounding, addend, start, trace)
            else:
                stream.vector(a, b, conj, 0, addend, accumulate=1)
    stream.idle(2)


def coefficient_bound_group(stream, rng):
    """sat20(exact >>> 21) at and one LSB either side of each bound, in each part, reached by an
    accumulation from each projector start value."""
    for part in ("re", "im"):
        index = 0 if part == "re" else 1
        for name, bound in (("high", COEFF_HIGH), ("low", COEFF_LOW)):
            stream.group(f"{part} projector coefficient at and beside the {name} bound")
            for trace in (0, 1):
                for level in (bound - 1, bound, bound + 1):
                    for target in (level << QUANTUM, (level << QUANTUM) + (1 << QUANTUM) - 1):
                        v = (rng.randint(-4096, 4095), rng.randint(-4096, 4095))
                        w = (rng.randint(-4096, 4095), rng.randint(-4096, 4095))
                        stream.vector((-v[0], -v[1]), w, 1, 0, (0, 0), start=1, trace=trace)
                        rest = target - stream.last_exact[index]
                        a, b = with_product(part, rest, 1, 0, rng)
                        stream.vector(a, b, 1, 0, (0, 0), accumulate=1)
                        assert stream.last_exact[index] == target
            stream.idle(1)


def reuse_group(stream, rng):
    """The step after the first Horner step adds the held product to the sum it gave. Its
    saturation is reached at and beside each bound in each part, and far beyond."""
    for part in ("re", "im"):
        index = 0 if part == "re" else 1
        for name, bound in BOUNDS.items():
            stream.group(f"{part} reused product plus sum at and beside the {name} bound")
            for total in (bound - 1, bound, bound + 1, bound + bound // 2, 2 * bound):
                for _ in range(2):
                    # The product is in range, and the addend brings the first sum to total - product.
                    low, high = max(LOW, total - HIGH), min(HIGH, total - LOW)
                    value = rng.randint(low, high)
                    a, b = with_product(part, (value << FRACTION) + rng.randrange(1 << FRACTION), 0, 1, rng)
                    addend_value = max(LOW, min(HIGH, total - 2 * value))
                    other = rng.randint(-(1 << 24), 1 << 24)
                    addend = (addend_value, other) if part == "re" else (other, addend_value)
                    stream.vector(a, b, 0, 1, addend, reuse=1)
            stream.idle(1)


def extreme_group(stream):
    stream.group("every combination of extreme operands, both settings, three addends")
    a_values = (LOW, HIGH, -1, 0)
    b_values = (B_MIN, B_MAX, -1, 1)
    for addend in ((0, 0), (LOW, HIGH), (HIGH, LOW)):
        for conj, rounding in SETTINGS:
            for a in ((x, y) for x in a_values for y in a_values):
                for b in ((x, y) for x in b_values for y in b_values):
                    stream.vector(a, b, conj, rounding, addend)


def product_bound_group(stream):
    """The first saturation, with no addend: every Q13.18 value at and one LSB either side of
    each bound, each reached from the lowest and the highest exact value that gives it."""
    for part in ("re", "im"):
        for name, bound in BOUNDS.items():
            stream.group(f"{part} product at and beside the {name} bound, no addend")
            for conj, rounding in SETTINGS:
                for value in (bound - 1, bound, bound + 1):
                    for exact_value in (value << FRACTION, (value << FRACTION) + (1 << FRACTION) - 1):
                        a, b = with_product(part, exact_value, conj, rounding, stream.rng)
                        stream.vector(a, b, conj, rounding, (0, 0))
            stream.idle(2)


def product_far_group(stream):
    stream.group("products far past either bound, with no addend and with an addend back into range")
    for part in ("re", "im"):
        for conj, rounding in SETTINGS:
            for value in (1 << 32, 3 << 31, -(3 << 31), -(1 << 32), HIGH + 5, LOW - 5):
                a, b = with_product(part, (value << FRACTION) + stream.rng.randrange(1 << FRACTION),
                                    conj, rounding, stream.rng)
                pull = stream.rng.randint(1, 1 << 20)
                back = -pull if value > 0 else pull
                for addend_value in (0, back, LOW if value > 0 else HIGH):
                    addend = (addend_value, stream.rng.randint(-1000, 1000))
                    stream.vector(a, b, conj, rounding, addend if part == "re" else addend[::-1])
    stream.idle(3)


def addend_bound_group(stream):
    """The second saturation: a product in range plus an addend, with the sum at and one LSB
    either side of each bound."""
    for part in ("re", "im"):
        for name, bound in BOUNDS.items():
            stream.group(f"{part} product in range plus addend at and beside the {name} bound")
            for conj, rounding in SETTINGS:
                for total in (bound - 1, bound, bound + 1):
                    for _ in range(2):
                        if bound > 0:
                            value = stream.rng.randint(total - HIGH, HIGH)
                        else:
                            value = stream.rng.randint(LOW, total - LOW)
                        a, b = with_product(part, (value << FRACTION) + stream.rng.randrange(1 << FRACTION),
                                            conj, rounding, stream.rng)
                        other = stream.rng.randint(-(1 << 24), 1 << 24)
                        addend = (total - value, other) if part == "re" else (other, total - value)
                        stream.vector(a, b, conj, rounding, addend)
            stream.idle(1)


def addend_extreme_group(stream):
    stream.group("products at either bound plus the largest addends")
    for part in ("re", "im"):
        for conj, rounding in SETTINGS:
            for value, addend_value in ((HIGH, HIGH), (LOW, LOW), (HIGH, LOW), (LOW, HIGH), (HIGH, 1), (LOW, -1)):
                a, b = with_product(part, value << FRACTION, conj, rounding, stream.rng)
                other = stream.rng.randint(-1000, 1000)
                addend = (addend_value, other) if part == "re" else (other, addend_value)
                stream.vector(a, b, conj, rounding, addend)
    stream.idle(2)


def real_low_group(stream):
    """Horner steps whose real sum falls below -2^31, both through the product and through the
    addend, where sign-off's mutant 5 gives -1. All are at the Horner setting."""
    stream.group("real Horner sum below -2^31, at conj 0 and round 1")
    for below in (1, 2, 1000, 1 << 20, 1 << 30, HIGH, 1 << 31):
        for _ in range(2):
            value = stream.rng.randint(max(LOW, LOW - below - HIGH), min(HIGH, LOW - below - LOW))
            a, b = with_product("re", (value << FRACTION) + stream.rng.randrange(1 << FRACTION), 0, 1, stream.rng)
            addend = (LOW - below - value, stream.rng.randint(-(1 << 30), 1 << 30))
            stream.vector(a, b, 0, 1, addend)
    for value in (LOW - 1, LOW - 1000, -(1 << 32)):
        for addend_value in (-1, -(1 << 20), LOW):
            a, b = with_product("re", (value << FRACTION) + stream.rng.randrange(1 << FRACTION), 0, 1, stream.rng)
            stream.vector(a, b, 0, 1, (addend_value, stream.rng.randint(-(1 << 30), 1 << 30)))
    stream.idle(2)


def horner_group(stream, rng):
    """Every step of the model's own Horner loop (root.horner) for random coefficients, at
    seeds on the unit circle and at points out to the corners of the 1.5 box, where the sums
    saturate."""
    points = [root.seed_start(s) for s in range(0, root.SEEDS, 3)]
    corner = (3 << FRACTION) // 2 - 1
    points += [(corner, corner), (-corner, corner), (-corner, -corner), (corner, -corner), (-corner, 0)]
    steps = []
    mulz, add = root._mulz, root._add
    pending = []

    def recorded_mulz(w, z):
        pending.append((w, z))
        return mulz(w, z)

    def recorded_add(product, addend):
        w, z = pending.pop()
        steps.append((w, z, addend, add(product, addend)))
        return steps[-1][3]

    root._mulz, root._add = recorded_mulz, recorded_add
    try:
        for index in range(4):
            b = [(rng.randint(-(1 << 19), (1 << 19) - 1) >> (index * 4),
                  rng.randint(-(1 << 19), (1 << 19) - 1) >> (index * 4)) for _ in range(root.DEGREE + 1)]
            for z in points:
                root.horner(b, z)
    finally:
        root._mulz, root._add = mulz, add

    stream.group(f"{len(steps)} steps of root.horner, back to back")
    for w, z, addend, result in steps:
        assert root._add(product_term(w, z, 0, 1), addend) == result
        stream.vector(w, z, 0, 1, addend)
    stream.idle(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=3000)
    parser.add_argument("--break", dest="breaking", action="store_true",
                        help="spoil the expected sum_re of the first real sum below -2^31 so that the test must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    stream = Stream(rng)
    stream.idle(2)
    real_low_group(stream)
    reuse_group(stream, rng)
    projector_group(stream, rng)
    coefficient_bound_group(stream, rng)
    product_bound_group(stream)
    product_far_group(stream)
    addend_bound_group(stream)
    addend_extreme_group(stream)
    horner_group(stream, rng)
    extreme_group(stream)
    random_group(stream, args.random)
    stream.idle(2)

    if args.breaking:
        target = next(i for i, text in enumerate(stream.lines) if text.startswith("1 "))
        fields = stream.lines[target].split()
        fields[17] = format(int(fields[17], 16) ^ 1, "08x")
        stream.lines[target] = " ".join(fields) + "\n"

    with open(args.out, "w") as out:
        out.write(f"// generated by python3 tests/unit/cmac/vectors.py {args.out} --seed {args.seed}"
                  f" --random {args.random}{' --break' if args.breaking else ''}, expected values from model.root\n")
        out.write(HEADER)
        out.write(vectors.line((0, 4), (stream.count, 32)) + "\n")
        out.writelines(stream.lines)

    print(f"{stream.count} vectors, {len(stream.lines) - stream.count} idle and comment lines, seed {args.seed}")
    for key in sorted(stream.seen):
        print(f"  {key}: {stream.seen[key]}")


if __name__ == "__main__":
    main()
