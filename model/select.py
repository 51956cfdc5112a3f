from . import cordic
from .fixed import signed

GUARD = 32768
TURN = 1 << 20


def delay_angle(a20):
    """psi = -a20 mod 2^20, moved into [-G, 2^20 - G)."""
    psi = (-a20) % TURN
    return psi - TURN if psi >= TURN - GUARD else psi


def first_path(records, lo, hi):
    """Seed records and window -> (found, distance, phase, quality, count)."""
    best = None
    count = 0
    for index, re, im, ok in records:
        if not ok:
            continue
        m, a20 = cordic.select(re, im)
        quality = min(0xFFFF, (m + 8) >> 4)
        if not lo <= quality <= hi:
            continue
        count += 1
        psi = delay_angle(a20)
        if best is None or psi < best[0]:
            best = (psi, a20, quality)
    if best is None:
        return False, 0, 0, 0, 0
    psi, a20, quality = best
    distance = 0 if psi <= 0 else min(0xFFFF, (psi + 8) >> 4)
    phase = ((signed(a20, 20) + 8) >> 4) & 0xFFFF
    return True, distance, phase, quality, count
