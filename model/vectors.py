import math
import random
import sys

from . import channel, cordic, cov, ingest, jacobi, root, select
from .cov import SIZE, upper_order

USAGE = "usage: python3 -m model.vectors {cordic|ingest|cov|jacobi|root|select} N SEED OUT"


def hexof(value, bits):
    """Two's complement hex of a bits-wide field, zero padded."""
    return format(value & ((1 << bits) - 1), f"0{(bits + 3) // 4}x")


def line(*fields):
    return " ".join(hexof(value, bits) for value, bits in fields)


# OPERAND SOURCES

def random_operand(rng):
    scale = rng.choice([1 << 19, 1 << 18, 1 << 12, 64])
    return rng.randint(-scale, scale - 1)


def scenario_products(rng):
    """x[p][n] from a random physics scenario."""
    paths = [(rng.uniform(1, 140), rng.uniform(0.3, 1.0), rng.uniform(-math.pi, math.pi))
             for _ in range(rng.randint(1, 3))]
    scene = channel.Scenario(rng.getrandbits(32), paths, snr_db=rng.choice([None, 30, 15]),
                             level=rng.choice([1900, 900, 60]))
    parts = scene.tones()
    return [[ingest.product(*parts[(n, p)], 0x7FFF, 0) for n in range(ingest.CHANNELS)] for p in range(ingest.PATHS)]


def products_for(index, rng):
    """Cycle through scenario, random, full-scale, small and all-zero products."""
    kind = index % 6
    if kind in (0, 1):
        return scenario_products(rng)
    if kind == 2:
        return [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(72)] for _ in range(4)]
    if kind == 3:
        return [[rng.choice([(32767, 32767), (-32768, -32768), (32767, -32768)]) for _ in range(72)] for _ in range(4)]
    if kind == 4:
        return [[(rng.randint(-2, 2), rng.randint(-2, 2)) for _ in range(72)] for _ in range(4)]
    return [[(0, 0)] * 72 for _ in range(4)]


def r3_entries():
    """Rank-one matrix with a_01 = -200000 + 40000j scaled to the trace and a_11 < a_00."""
    entries = []
    for i, j in upper_order():
        if i == j:
            entries.append((30000 if i % 2 == 0 else 2000, 0))
        elif (i, j) == (0, 1):
            entries.append((-5000, 1000))
        else:
            entries.append((0, 0))
    return entries


def entries_for(index, rng):
    """Normalised covariance entries, nonzero trace."""
    if index == 0:
        return r3_entries()
    while True:
        entries = cov.covariance(products_for(index, rng))
        if entries is not None:
            return entries
        index += 1


# UNITS

def write_cordic(count, rng, out):
    out.write("// kind x y bits invert out_x out_y; kind 0 leader (out_x = magnitude, out_y = 0, bits produced),"
              " kind 1 follower (bits given); bits[17:0] = d_0..d_17, bits[18] = quadrant; 20-bit parts\n")
    specials = [(-200000, 40000), (200000, 40000), (-200000, -40000), (200000, -40000), (0, 0),
                (-524288, -524288), (524287, 524287), (-524288, 0), (0, -524288), (-1, 0), (1, -1)]
    for index in range(count):
        x, y = specials[index] if index < len(specials) else (random_operand(rng), random_operand(rng))
        magnitude, bits = cordic.vector(x, y)
        out.write(line((0, 4), (x, 20), (y, 20), (bits, 20), (0, 4), (magnitude, 20), (0, 20)) + "\n")
        for invert in (0, 1):
            fx, fy = random_operand(rng), random_operand(rng)
            rx, ry = cordic.rotate(fx, fy, bits, invert)
            out.write(line((1, 4), (fx, 20), (fy, 20), (bits, 20), (invert, 4), (rx, 20), (ry, 20)) + "\n")


def write_ingest(count, rng, out):
    out.write("// li lq ri rq ci cq xr xi; 12-bit IQ, Q1.15 phasor, 16-bit product parts\n")
    for index in range(count):
        if index < 4:
            corner = [-2048, 2047][index & 1]
            li = lq = ri = corner
            rq = -corner
            ci, cq = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)][index]
        else:
            li, lq, ri, rq = (rng.randint(-2048, 2047) for _ in range(4))
            ci, cq = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        xr, xi = ingest.product(li, lq, ri, rq, ci, cq)
        out.write(line((li, 12), (lq, 12), (ri, 12), (rq, 12), (ci, 16), (cq, 16), (xr, 16), (xi, 16)) + "\n")


def write_cov(count, rng, out):
    out.write("// per vector: 288 lines '0 p n xr xi' (p-major, 16-bit), then '1 index re im' for load_index"
              " 0..35 (20-bit, all 0 when zero), then '2 zero'\n")
    for index in range(count):
        x = products_for(index, rng)
        for p in range(4):
            for n in range(72):
                out.write(line((0, 4), (p, 4), (n, 8), (x[p][n][0], 16), (x[p][n][1], 16)) + "\n")
        entries = cov.covariance(x)
        for k in range(36):
            re, im = entries[k] if entries else (0, 0)
            out.write(line((1, 4), (k, 8), (re, 20), (im, 20)) + "\n")
        out.write(line((2, 4), (1 if entries is None else 0, 4)) + "\n")


def write_matrix(out, tag, v):
    for r in range(SIZE):
        for s in range(SIZE):
            out.write(line((tag, 4), (r, 4), (s, 4), (v[r][s][0], 20), (v[r][s][1], 20)) + "\n")


def write_jacobi(count, rng, out):
    out.write("// per vector: '0 sweeps', 36 lines '1 index re im' (load order), 8 lines '2 s diag',"
              " 64 lines '3 r s re im' (V[r][s]); 20-bit parts\n")
    for index in range(count):
        entries = entries_for(index, rng)
        sweeps = 8 if index % 3 == 0 else rng.randint(1, 8)
        diag, v = jacobi.solve(entries, sweeps)
        out.write(line((0, 4), (sweeps, 4)) + "\n")
        for k, (re, im) in enumerate(entries):
            out.write(line((1, 4), (k, 8), (re, 20), (im, 20)) + "\n")
        for s in range(SIZE):
            out.write(line((2, 4), (s, 4), (diag[s], 20)) + "\n")
        write_matrix(out, 3, v)


def solved(index, rng):
    diag, v = jacobi.solve(entries_for(index + 1, rng), 8)
    return diag, v


def write_root(count, rng, out):
    out.write("// per vector: '0 order', 8 lines '1 s diag', 64 lines '2 r s re im' (V[r][s]),"
              " 16 lines '3 index re im ok' (seed records); 20-bit parts\n")
    for index in range(count):
        diag, v = solved(index, rng)
        order = index % 3 + 1
        out.write(line((0, 4), (order, 4)) + "\n")
        for s in range(SIZE):
            out.write(line((1, 4), (s, 4), (diag[s], 20)) + "\n")
        write_matrix(out, 2, v)
        for seed, re, im, ok in root.roots(diag, v, order):
            out.write(line((3, 4), (seed, 4), (re, 20), (im, 20), (int(ok), 4)) + "\n")


def write_select(count, rng, out):
    out.write("// per vector: '0 lo hi' (Q2.14), 16 lines '1 index re im ok' (20-bit),"
              " then '2 found distance phase quality count'\n")
    windows = [(12288, 21791), (21791, 12288), (0, 0xFFFF), (16000, 16800)]
    for index in range(count):
        diag, v = solved(index, rng)
        records = root.roots(diag, v, index % 3 + 1)
        if index % 4 == 3:
            records = [(s, rng.randint(-393215, 393215), rng.randint(-393215, 393215), rng.random() < 0.7)
                       for s in range(16)]
        lo, hi = windows[index % 4] if index < 8 else (rng.randint(8000, 17000), rng.randint(15000, 30000))
        out.write(line((0, 4), (lo, 16), (hi, 16)) + "\n")
        for seed, re, im, ok in records:
            out.write(line((1, 4), (seed, 4), (re, 20), (im, 20), (int(ok), 4)) + "\n")
        found, distance, phase, quality, number = select.first_path(records, lo, hi)
        out.write(line((2, 4), (int(found), 4), (distance, 16), (phase, 16), (quality, 16), (number, 8)) + "\n")


UNITS = {"cordic": write_cordic, "ingest": write_ingest, "cov": write_cov, "jacobi": write_jacobi,
         "root": write_root, "select": write_select}


def main(argv):
    if len(argv) != 4 or argv[0] not in UNITS:
        sys.exit(USAGE)
    unit, count, seed, path = argv[0], int(argv[1]), int(argv[2]), argv[3]
    with open(path, "w") as out:
        out.write(f"// generated by python3 -m model.vectors {unit} {count} {seed}\n")
        UNITS[unit](count, random.Random(seed), out)


if __name__ == "__main__":
    main(sys.argv[1:])
