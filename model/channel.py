import cmath
import math
import random

from .ingest import CHANNELS, PATHS, tone_word
from . import stream

LIGHT = 299792458.0
BASE = 2402e6
SPACING = 1e6
FULL = 2047

# The result unit takes 150 m per turn of delay phase. The exact figure for 1 MHz spacing is
# c / 2 MHz = 149.9 m, so reported distances read 0.07 % long (0.1 m at 140 m).
TURN_METRES = 150.0


def frequency(n):
    """Carrier of channel n in Hz."""
    return BASE + n * SPACING


def distance_of(psi):
    """Distance (metres) from a delay phase psi in radians."""
    return psi / (2 * math.pi) * TURN_METRES


def quantise(value):
    """Round to a 12-bit signed part."""
    return max(-FULL - 1, min(FULL, math.floor(value + 0.5)))


def unit_phasor(angle):
    """Q1.15 phasor (ci, cq) of e^(j angle)."""
    return (max(-32768, min(32767, math.floor(32767 * math.cos(angle) + 0.5))),
            max(-32768, min(32767, math.floor(32767 * math.sin(angle) + 0.5))))


class Scenario:
    """One procedure from physics: paths (distance m, amplitude, phase rad), noise and hardware offsets.

    phases, when given, sets the delay phase per channel of each path in radians instead of its distance.
    """

    def __init__(self, seed, paths, snr_db=None, level=1400, offsets=False, antenna=True,
                 carrier=None, phases=None, profile=None):
        self.rng = random.Random(seed)
        rng = self.rng
        self.paths = paths
        self.snr_db = snr_db
        self.level = level
        self.carrier = rng.uniform(-math.pi, math.pi) if carrier is None else carrier
        self.phases = phases
        self.gains = ([cmath.rect(rng.uniform(0.6, 1.0), rng.uniform(-math.pi, math.pi)) for _ in range(PATHS)]
                      if antenna else [1.0] * PATHS)
        if isinstance(offsets, dict):
            self.offsets = offsets
        else:
            self.offsets = {(n, p): (rng.uniform(-math.pi, math.pi) if offsets else 0.0)
                            for n in range(CHANNELS) for p in range(PATHS)}
        self.profile = profile
        self.remote = {(n, p): rng.uniform(-math.pi, math.pi) for n in range(CHANNELS) for p in range(PATHS)}

    def product(self, n, p):
        """Ideal round-trip product of channel n, antenna path p, with the hardware offset."""
        total = 0j
        for index, (distance, amplitude, phase) in enumerate(self.paths):
            if self.phases is None:
                turn = -2 * math.pi * 2 * distance / LIGHT * frequency(n)
            else:
                turn = -self.phases[index] * n
            total += amplitude * cmath.exp(1j * (phase + turn))
        if self.profile:
            total *= self.profile(n)
        return self.gains[p] * total * cmath.exp(1j * (self.carrier + self.offsets[(n, p)]))

    def tones(self):
        """Quantised (li, lq, ri, rq) per (n, p)."""
        rng = self.rng
        raw = {(n, p): self.product(n, p) for n in range(CHANNELS) for p in range(PATHS)}
        peak = max(abs(value) for value in raw.values()) or 1.0
        out = {}
        for (n, p), value in raw.items():
            remote = cmath.rect(self.level, self.remote[(n, p)])
            local = value / peak * self.level * remote / abs(remote)
            if self.snr_db is not None:
                sigma = self.level / math.sqrt(2) * 10 ** (-self.snr_db / 20)
                local += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
                remote += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
            out[(n, p)] = (quantise(local.real), quantise(local.imag), quantise(remote.real), quantise(remote.imag))
        return out

    def phasor_words(self):
        """Configuration words that undo the hardware offsets."""
        return [stream.phasor(n, p, *unit_phasor(-self.offsets[(n, p)]))
                for n in range(CHANNELS) for p in range(PATHS) if self.offsets[(n, p)]]

    def tone_words(self, order=None, spare=False):
        """288 tone words, in the given (n, p) order or channel-major order."""
        parts = self.tones()
        keys = order or [(n, p) for n in range(CHANNELS) for p in range(PATHS)]
        return [stream.tone(p, tone_word(*parts[(n, p)], n, self.rng.getrandbits(9) if spare else 0))
                for n, p in keys]

    def truth(self):
        """Distances of the paths and the earliest one, metres."""
        return min(distance for distance, _, _ in self.paths)
