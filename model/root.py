import math

from .cov import SIZE
from .fixed import rnd, sat

SEEDS = 16
ITERATIONS = 6
STEP_LIMIT = 2048
BOUND = 393216
HORNER = 32
COEFF = 20
DEGREE = 2 * (SIZE - 1)
STEP_MAX = (1 << 19) - 1


def signal_slots(diag, order):
    """Slots of the order largest eigenvalues, ties to the lower slot."""
    ranked = sorted(range(SIZE), key=lambda s: (-diag[s], s))
    return sorted(ranked[:order])


def projector_sums(v, slots):
    """s_k = sum over slots m, i of V[i][m] * conj(V[i+k][m]), k = 0..7, exact."""
    sums = []
    for k in range(SIZE):
        re = im = 0
        for m in slots:
            for i in range(SIZE - k):
                ar, ai = v[i][m]
                br, bi = v[i + k][m]
                re += ar * br + ai * bi
                im += ai * br - ar * bi
        sums.append((re, im))
    return sums


def coefficients(v, slots):
    """Polynomial coefficients b_0..b_14, (re, im) in Q4.15."""
    sums = projector_sums(v, slots)
    c = [(SIZE << 36) - sums[0][0], 0]
    cq = [(sat(rnd(c[0], 21), COEFF), 0)]
    for k in range(1, SIZE):
        cq.append((sat(rnd(-sums[k][0], 21), COEFF), sat(rnd(-sums[k][1], 21), COEFF)))
    b = [None] * (DEGREE + 1)
    for k in range(SIZE):
        b[SIZE - 1 + k] = cq[k]
        b[SIZE - 1 - k] = (cq[k][0], -cq[k][1])
    return b


def _mulz(w, z):
    return (sat(rnd(w[0] * z[0] - w[1] * z[1], 18), HORNER),
            sat(rnd(w[0] * z[1] + w[1] * z[0], 18), HORNER))


def _add(a, b):
    return sat(a[0] + b[0], HORNER), sat(a[1] + b[1], HORNER)


def horner(b, z):
    """(p, dp) at z, Q13.18 parts."""
    ext = [(re << 3, im << 3) for re, im in b]
    q = ext[DEGREE]
    r = (0, 0)
    for m in range(DEGREE - 1, -1, -1):
        r = _add(_mulz(r, z), q)
        q = _add(_mulz(q, z), ext[m])
    return q, r


def _quotient(num, den):
    magnitude = abs(num)
    if magnitude >= 2 * den:
        value = STEP_MAX
    else:
        value = min(STEP_MAX, ((magnitude << 19) // den + 1) >> 1)
    return -value if num < 0 else value


def newton_step(p, dp):
    """Newton correction delta = p / dp in Q1.18, or None for a zero derivative."""
    top = max(abs(dp[0]), abs(dp[1]))
    if top == 0:
        return None
    sh = max(0, top.bit_length() - 15)
    dr, di = dp[0] >> sh, dp[1] >> sh
    pr, pi = sat(p[0] >> sh, 24), sat(p[1] >> sh, 24)
    num_re = pr * dr + pi * di
    num_im = pi * dr - pr * di
    den = dr * dr + di * di
    return _quotient(num_re, den), _quotient(num_im, den)


def seed_start(s):
    """Unit-circle seed s in Q1.18."""
    angle = 2 * math.pi * s / SEEDS
    return (math.floor((1 << 18) * math.cos(angle) + 0.5), math.floor((1 << 18) * math.sin(angle) + 0.5))


def run_seed(b, s, trace=None):
    """Six Newton iterations from seed s: returns (z, ok, reason); trace gets (z, delta) per iteration."""
    z = seed_start(s)
    delta = None
    for _ in range(ITERATIONS):
        p, dp = horner(b, z)
        delta = newton_step(p, dp)
        if delta is None:
            return z, False, "zero derivative"
        new = (z[0] - delta[0], z[1] - delta[1])
        if trace is not None:
            trace.append((z, delta))
        if abs(new[0]) >= BOUND or abs(new[1]) >= BOUND:
            return z, False, "diverged"
        z = new
    step = max(abs(delta[0]), abs(delta[1]))
    if step > STEP_LIMIT:
        return z, False, f"step {step}"
    return z, True, "accepted"


def roots(diag, v, order):
    """16 seed records (index, re, im, ok) from eigenvalues, V and model order."""
    b = coefficients(v, signal_slots(diag, order))
    records = []
    for s in range(SEEDS):
        z, ok, _ = run_seed(b, s)
        records.append((s, z[0], z[1], ok))
    return records
