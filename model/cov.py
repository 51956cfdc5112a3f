from .fixed import rnd, sat

SIZE = 8
WINDOWS = 65
ACC = 40
TRACE_BITS = 17
ONE = 1 << 18


def upper_order():
    """Entry (i, j), i <= j, in load_index order 0..35."""
    return [(i, j) for i in range(SIZE) for j in range(i, SIZE)]


def accumulate(x):
    """Saturating lag sums R[i][j] = (re, im), i <= j, from x[p][n] = (xr, xi)."""
    sums = [[None] * SIZE for _ in range(SIZE)]
    for i, j in upper_order():
        lag = j - i
        re = im = 0
        for path in x:
            for n in range(i, i + WINDOWS):
                ar, ai = path[n]
                br, bi = path[n + lag]
                re = sat(re + ar * br + ai * bi, ACC)
                im = sat(im + ai * br - ar * bi, ACC)
        sums[i][j] = (re, im)
    return sums


def forward_backward(sums):
    """U[i][j] = R[i][j] + R[7-j][7-i], exact."""
    last = SIZE - 1
    return {(i, j): (sums[i][j][0] + sums[last - j][last - i][0],
                     sums[i][j][1] + sums[last - j][last - i][1])
            for i, j in upper_order()}


def shift(total):
    """Normalisation shift s = bitlen(T) - 17 for T > 0."""
    return total.bit_length() - TRACE_BITS


def scale(value, s):
    """One normalised part: rnd and sat20 for s > 0, left shift and sat20 otherwise."""
    return sat(rnd(value, s) if s > 0 else value << -s, 20)


def normalise(matrix):
    """36 (re, im) entries in load order, or None for a zero trace."""
    total = sum(matrix[(i, i)][0] for i in range(SIZE))
    if total == 0:
        return None
    s = shift(total)
    return [(scale(matrix[key][0], s), scale(matrix[key][1], s)) for key in upper_order()]


def covariance(x):
    """Normalised entries from x[p][n], or None for ZERO_COVARIANCE."""
    return normalise(forward_backward(accumulate(x)))


def identity():
    """Eigenvector start V[r][s] = (re, im) with 1.0 = 2^18."""
    return [[(ONE if r == s else 0, 0) for s in range(SIZE)] for r in range(SIZE)]
