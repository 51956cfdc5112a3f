import math

from .fixed import RangeError, check, fits, rnd, sat

WIDTH = 22
OPERAND = 20
MICRO_ROTATIONS = 18
# The lanes place their two guard bits below the operand's LSB. The trace normalisation
# keeps every lane vector below 2^19 / K, so no guard bit is needed at the top there.
FRACTION = 2
# 2^20 / K (636750.85) rounded up to a multiple of 16, as fpe_pkg GAIN_INV; the gain error
# of 1.8 ppm is far below one LSB.
GAIN_INV = 636752
QUADRANT_BIT = 18
TURN = 1 << 20

# Binary angle of atan(2^-i) in units of 2^-20 turn
ATAN = [math.floor(TURN * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(MICRO_ROTATIONS)]


class CordicOverflow(RangeError):
    """A CORDIC add wrapped in the 22-bit datapath."""


def _add(value, what):
    if not fits(value, WIDTH):
        raise CordicOverflow(f"{what} = {value} wraps in {WIDTH} bits")
    return value


def _operand(value, what):
    return check(value, OPERAND, what)


def compensate(x22, strict=False, fraction=0):
    """Gain compensation sat20(rnd(x22 * GAIN_INV, 20 + fraction)); strict raises instead of saturating."""
    value = rnd(x22 * GAIN_INV, 20 + fraction)
    if strict:
        check(value, OPERAND, "compensated output")
    return sat(value, OPERAND)


def micro_rotation(x, y, i, direction):
    """One micro-rotation; direction 1 turns by +atan(2^-i)."""
    if direction:
        return _add(x - (y >> i), f"x[{i}]"), _add(y + (x >> i), f"y[{i}]")
    return _add(x + (y >> i), f"x[{i}]"), _add(y - (x >> i), f"y[{i}]")


def vector_raw(x, y, fraction=0):
    """Vectoring on 20-bit x, y scaled by 2^fraction: returns uncompensated x22, direction bits and the angle sum."""
    _operand(x, "leader x")
    _operand(y, "leader y")
    x, y = x << fraction, y << fraction
    quadrant = 1 if x < 0 else 0
    angle = 0
    if quadrant:
        x, y = _add(-x, "quadrant x"), _add(-y, "quadrant y")
        angle = TURN >> 1
    bits = quadrant << QUADRANT_BIT
    for i in range(MICRO_ROTATIONS):
        direction = 1 if y < 0 else 0
        bits |= direction << i
        angle += -ATAN[i] if direction else ATAN[i]
        x, y = micro_rotation(x, y, i, direction)
    return x, bits, angle


def vector(x, y, strict=False):
    """Leader: returns (magnitude, bits); bit i = d_i, bit 18 = quadrant."""
    x22, bits, _ = vector_raw(x, y, FRACTION)
    return compensate(x22, strict, FRACTION), bits


def rotate(x, y, bits, invert, strict=False):
    """Follower: rotate 20-bit x, y by leader bits, d_i XOR invert; returns compensated (x, y)."""
    _operand(x, "follower x")
    _operand(y, "follower y")
    x, y = x << FRACTION, y << FRACTION
    if (bits >> QUADRANT_BIT) & 1:
        x, y = _add(-x, "quadrant x"), _add(-y, "quadrant y")
    for i in range(MICRO_ROTATIONS):
        direction = ((bits >> i) & 1) ^ (1 if invert else 0)
        x, y = micro_rotation(x, y, i, direction)
    return compensate(x, strict, FRACTION), compensate(y, strict, FRACTION)


def select(x, y):
    """Selector CORDIC on a root (x, y): returns (m, a20), a20 in 2^-20 turn."""
    x22, _, angle = vector_raw(x, y)
    return compensate(x22), angle % TURN


def stages(x, y, bits=None, invert=0):
    """Datapath (x, y) after the quadrant step and after every pair of micro-rotations."""
    leader = bits is None
    x, y = x << FRACTION, y << FRACTION
    quadrant = (x < 0) if leader else (bits >> QUADRANT_BIT) & 1
    if quadrant:
        x, y = -x, -y
    trace = [(x, y)]
    for i in range(MICRO_ROTATIONS):
        direction = (1 if y < 0 else 0) if leader else ((bits >> i) & 1) ^ invert
        x, y = micro_rotation(x, y, i, direction)
        if i % 2 == 1:
            trace.append((x, y))
    return trace
