import math

from . import cordic
from .cov import SIZE, identity, upper_order
from .fixed import check, sat, wrap

PAIRS = SIZE // 2
ROUNDS = SIZE - 1
PERMUTATION = [0, 2, 4, 1, 6, 3, 7, 5]
PHI = 0
TH = 1


class Matrix:
    """Register file contents: diag[s], upper[s][t] = [re, im] for s < t, v[r][s] = [re, im]."""

    def __init__(self, entries):
        self.diag = [0] * SIZE
        self.upper = [[None] * SIZE for _ in range(SIZE)]
        for (i, j), (re, im) in zip(upper_order(), entries):
            if i == j:
                self.diag[i] = re
            else:
                self.upper[i][j] = [re, im]
        self.v = [[list(part) for part in row] for row in identity()]

    def off_norm(self):
        """Frobenius norm of the off-diagonal part, in LSB."""
        total = sum(re * re + im * im for s in range(SIZE) for t in range(s + 1, SIZE)
                    for re, im in [self.upper[s][t]])
        return math.sqrt(2 * total)

    def entries(self):
        """36 (re, im) entries in load order."""
        return [(self.diag[i], 0) if i == j else tuple(self.upper[i][j]) for i, j in upper_order()]


def leader_passes(alpha, beta, a, strict=False):
    """Pair rotation from alpha, beta, a_pq: returns (bits PHI, bits TH, sigma, r, new alpha, new beta)."""
    mag_a, phi = cordic.vector(a[0], a[1], strict)
    d = check(beta - alpha, 21, "d")
    sigma = 1 if d >= 0 else -1
    twice = 2 * mag_a
    if strict:
        check(abs(d), 20, "|d|")
        check(twice, 20, "2|a_pq|")
    size = sat(abs(d), 20)
    twice = sat(twice, 20)
    r, _ = cordic.vector(size, twice, strict)
    half = size + r
    if strict:
        check(half, 20, "|d| + r")
    _, theta = cordic.vector(sat(half, 20), twice, strict)
    low = (alpha + beta - sigma * r + 1) >> 1
    high = (alpha + beta + sigma * r + 1) >> 1
    if strict:
        check(low, 20, "a_pp'")
        check(high, 20, "a_qq'")
    return phi, theta, sigma, r, sat(low, 20), sat(high, 20)


def _follow(pair, bits, invert, strict):
    pair[0], pair[1] = cordic.rotate(pair[0], pair[1], bits, invert, strict)


def _follow_real(first, second, part, bits, invert, strict):
    first[part], second[part] = cordic.rotate(first[part], second[part], bits, invert, strict)


def round_update(m, strict=False):
    """One round: four pair rotations, S1..S4 follower steps, then the permutation."""
    a, v = m.upper, m.v
    banks = []

    # Leader passes
    for pair in range(PAIRS):
        p, q = 2 * pair, 2 * pair + 1
        phi, theta, sigma, _, low, high = leader_passes(m.diag[p], m.diag[q], a[p][q], strict)
        banks.append((phi, theta, sigma))
        m.diag[p], m.diag[q] = low, high
        a[p][q] = [0, 0]

    # S1 column phase
    for col_pair in range(PAIRS):
        phi = banks[col_pair][PHI]
        q = 2 * col_pair + 1
        for row_pair in range(col_pair):
            for r in (2 * row_pair, 2 * row_pair + 1):
                _follow(a[r][q], phi, 0, strict)
        for r in range(SIZE):
            _follow(v[r][q], phi, 0, strict)

    # S2 row phase
    for row_pair in range(PAIRS):
        phi = banks[row_pair][PHI]
        q = 2 * row_pair + 1
        for c in range(2 * row_pair + 2, SIZE):
            _follow(a[q][c], phi, 1, strict)

    # S3 column real
    for col_pair in range(PAIRS):
        _, theta, sigma = banks[col_pair]
        p, q = 2 * col_pair, 2 * col_pair + 1
        invert = 1 if sigma == 1 else 0
        for row_pair in range(col_pair):
            for r in (2 * row_pair, 2 * row_pair + 1):
                for part in (0, 1):
                    _follow_real(a[r][p], a[r][q], part, theta, invert, strict)
        for r in range(SIZE):
            for part in (0, 1):
                _follow_real(v[r][p], v[r][q], part, theta, invert, strict)

    # S4 row real
    for row_pair in range(PAIRS):
        _, theta, sigma = banks[row_pair]
        p, q = 2 * row_pair, 2 * row_pair + 1
        invert = 1 if sigma == 1 else 0
        for c in range(q + 1, SIZE):
            for part in (0, 1):
                _follow_real(a[p][c], a[q][c], part, theta, invert, strict)

    permute(m, strict)
    return banks


def permute(m, strict=False):
    """Move slot PERMUTATION[s] into slot s; mirrored entries are conjugated."""
    source = PERMUTATION
    m.diag = [m.diag[source[s]] for s in range(SIZE)]
    upper = [[None] * SIZE for _ in range(SIZE)]
    for s in range(SIZE):
        for t in range(s + 1, SIZE):
            i, j = source[s], source[t]
            if i < j:
                upper[s][t] = list(m.upper[i][j])
            else:
                re, im = m.upper[j][i]
                if strict:
                    check(-im, 20, "conjugate")
                upper[s][t] = [re, wrap(-im, 20)]
    m.upper = upper
    m.v = [[list(row[source[s]]) for s in range(SIZE)] for row in m.v]


def solve_matrix(entries, sweeps, strict=False, log=None):
    """Jacobi on 36 normalised entries; returns the final Matrix, log(sweep, norm) after each sweep."""
    m = Matrix(entries)
    if log:
        log(0, m.off_norm())
    for sweep in range(1, sweeps + 1):
        for _ in range(ROUNDS):
            round_update(m, strict)
        if log:
            log(sweep, m.off_norm())
    return m


def solve(entries, sweeps, strict=False, log=None):
    """As solve_matrix, but returns (eigenvalues[8], V[r][s] = (re, im))."""
    m = solve_matrix(entries, sweeps, strict, log)
    return list(m.diag), [[tuple(part) for part in row] for row in m.v]
