from .fixed import rnd, sat, signed

CHANNELS = 72
PATHS = 4
PHASOR_ONE = 0x7FFF


def tone_fields(data):
    """Tone word payload -> (li, lq, ri, rq, channel)."""
    return (signed(data, 12), signed(data >> 12, 12), signed(data >> 24, 12),
            signed(data >> 36, 12), (data >> 48) & 0x7F)


def tone_word(li, lq, ri, rq, channel, spare=0):
    """Pack a tone word payload; spare fills the ignored bits [63:55]."""
    mask = 0xFFF
    return ((li & mask) | (rq & mask) << 36 | (ri & mask) << 24 | (lq & mask) << 12
            | (channel & 0x7F) << 48 | (spare & 0x1FF) << 55)


def product(li, lq, ri, rq, ci, cq):
    """Calibrated product (xr, xi) of one tone, 16-bit parts."""
    pr = li * ri + lq * rq
    pi = lq * ri - li * rq
    qr = pr * ci - pi * cq
    qi = pr * cq + pi * ci
    return sat(rnd(qr, 24), 16), sat(rnd(qi, 24), 16)


def product_word(xr, xi):
    """Product SRAM word: [15:0] xr, [31:16] xi."""
    return (xr & 0xFFFF) | (xi & 0xFFFF) << 16
