class RangeError(ArithmeticError):
    """A value left the width the datapath gives it."""


def rnd(value, shift):
    """Shift right by shift bits, rounding half up."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    """Clamp to the signed range of width bits."""
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def fits(value, width):
    """True when value is inside the signed range of width bits."""
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def wrap(value, width):
    """Two's complement wrap to width bits, returned signed."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def signed(value, width):
    """Read the low width bits of a field as a signed number."""
    return wrap(value, width)


def check(value, width, what):
    """Raise RangeError when value leaves width signed bits."""
    if not fits(value, width):
        raise RangeError(f"{what} = {value} leaves {width} bits")
    return value
