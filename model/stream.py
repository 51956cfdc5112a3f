from . import cov, jacobi, root, select
from .ingest import CHANNELS, PATHS, PHASOR_ONE, product, tone_fields
from .fixed import signed

TONE, CONFIG, END, RESERVED = 0, 1, 2, 3
PHASOR, SETTINGS, WINDOW = 0, 1, 2
OK, NO_PATH, INCOMPLETE, ZERO_COVARIANCE = 0, 1, 2, 3
TONES = CHANNELS * PATHS
RESET_SETTINGS = {"order": 1, "sweeps": 8, "readout": 0, "lo": 12288, "hi": 21791}


# WORD BUILDERS

def tone(path, data, tag=0):
    """Tone word (header, data); tag sets the tone tag in header bits [7:4]."""
    return (TONE | (path & 3) << 2 | (tag & 0xF) << 4, data)


def phasor(channel, path, ci, cq):
    """Calibration phasor write for (channel, path), Q1.15 parts."""
    return (CONFIG | PHASOR << 4,
            (ci & 0xFFFF) | (cq & 0xFFFF) << 16 | (channel & 0x7F) << 32 | (path & 3) << 40)


def settings(order, sweeps, readout=0):
    """Solver settings word."""
    return (CONFIG | SETTINGS << 4, (order & 3) | (sweeps & 0xF) << 4 | (readout & 1) << 8)


def window(lo, hi):
    """Magnitude window word, Q2.14 bounds."""
    return (CONFIG | WINDOW << 4, (lo & 0xFFFF) | (hi & 0xFFFF) << 16)


def end(data=0):
    """Procedure-end word."""
    return (END, data)


# RESULT WORD

def result_word(distance=0, phase=0, quality=0, count=0, order=1, status=OK, bad=0, readout=0, number=0):
    """64-bit result word from its fields."""
    return ((distance & 0xFFFF) | (phase & 0xFFFF) << 16 | (quality & 0xFFFF) << 32
            | (count & 0x1F) << 48 | (order & 7) << 53 | (status & 0xF) << 56
            | (bad & 1) << 60 | (readout & 1) << 61 | (number & 3) << 62)


def result_fields(word):
    """Inverse of result_word, as a dict."""
    return {"distance": word & 0xFFFF, "phase": signed(word >> 16, 16), "quality": (word >> 32) & 0xFFFF,
            "count": (word >> 48) & 0x1F, "order": (word >> 53) & 7, "status": (word >> 56) & 0xF,
            "bad": (word >> 60) & 1, "readout": (word >> 61) & 1, "number": (word >> 62) & 3}


# PROCEDURE SOLVE

def solve(products, order, sweeps, lo, hi, strict=False):
    """Products x[p][n] and bound settings -> (status, found fields dict)."""
    entries = cov.covariance(products)
    if entries is None:
        return ZERO_COVARIANCE, None
    diag, v = jacobi.solve(entries, sweeps, strict)
    records = root.roots(diag, v, order)
    found, distance, phase, quality, count = select.first_path(records, lo, hi)
    if not found:
        return NO_PATH, None
    return OK, {"distance": distance, "phase": phase, "quality": quality, "count": count}


class Decoder:
    """Word-level behaviour of the block: accepts tone stream words, yields result stream words."""

    def __init__(self, strict=False):
        self.strict = strict
        self.calibration = {(n, p): (PHASOR_ONE, 0) for n in range(CHANNELS) for p in range(PATHS)}
        self.bound = dict(RESET_SETTINGS)
        self.number = 0
        self.procedures = []
        self._open()

    def _open(self):
        self.raw = {}
        self.products = {}
        self.repeat = False
        self.bad = False

    def push(self, header, data):
        """Accept one word; returns the output words it releases (empty unless an end word)."""
        kind = header & 3
        if kind == TONE:
            self._tone((header >> 2) & 3, (header >> 4) & 0xF, data)
        elif kind == CONFIG:
            self._config((header >> 4) & 0xF, data)
        elif kind == END:
            return self._close()
        else:
            self.bad = True
        return []

    def _tone(self, path, tag, data):
        li, lq, ri, rq, channel = tone_fields(data)
        # A tagged tone is a bad word from release 1.1 on, and its pair stays free.
        if tag or channel >= CHANNELS:
            self.bad = True
            return
        key = (channel, path)
        if key in self.raw:
            self.repeat = True
            return
        self.raw[key] = data
        self.products[key] = product(li, lq, ri, rq, *self.calibration[key])

    def _config(self, kind, data):
        if kind == PHASOR:
            channel = (data >> 32) & 0x7F
            if channel >= CHANNELS:
                self.bad = True
                return
            self.calibration[(channel, (data >> 40) & 3)] = (signed(data, 16), signed(data >> 16, 16))
        elif kind == SETTINGS:
            order, sweeps = data & 3, (data >> 4) & 0xF
            if order == 0 or sweeps == 0 or sweeps > 8:
                self.bad = True
                return
            self.bound.update(order=order, sweeps=sweeps, readout=(data >> 8) & 1)
        elif kind == WINDOW:
            self.bound.update(lo=data & 0xFFFF, hi=(data >> 16) & 0xFFFF)
        else:
            self.bad = True

    def _close(self):
        s = dict(self.bound)
        complete = len(self.raw) == TONES and not self.repeat
        fields = None
        if not complete:
            status = INCOMPLETE
        else:
            x = [[self.products[(n, p)] for n in range(CHANNELS)] for p in range(PATHS)]
            status, fields = solve(x, s["order"], s["sweeps"], s["lo"], s["hi"], self.strict)
        readout = 1 if s["readout"] and status != INCOMPLETE else 0
        word = result_word(order=s["order"], status=status, bad=self.bad, readout=readout,
                           number=self.number, **(fields or {}))
        words = [word]
        if readout:
            words += [self.raw[(n, p)] for p in range(PATHS) for n in range(CHANNELS)]
        self.procedures.append({"number": self.number, "settings": s, "status": status, "bad": self.bad,
                                "tones": len(self.raw), "repeat": self.repeat, "result": fields,
                                "readout": readout})
        self.number = (self.number + 1) % 4
        self._open()
        return words


def run(words, strict=False):
    """Whole word list -> (expected output words, procedure records)."""
    decoder = Decoder(strict)
    out = []
    for header, data in words:
        out += decoder.push(header, data)
    return out, decoder.procedures
