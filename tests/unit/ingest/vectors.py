import argparse
import itertools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import ingest  # noqa: E402

TONES = ingest.CHANNELS * ingest.PATHS
IQ_CORNERS = (-2048, 2047, -2047, 0)
PHASOR_CORNERS = (-32768, 32767, -32767, 0)
HEADER = ("// one line per cycle: 'take end path slot word phasor new product fill_count incomplete',"
          " hex; new and product belong to a take, incomplete to an end\n")


# OPERANDS

def iq(rng):
    if rng.random() < 0.5:
        return rng.choice(IQ_CORNERS)
    return rng.randint(-2048, 2047)


def phasor_part(rng):
    if rng.random() < 0.5:
        return rng.choice(PHASOR_CORNERS)
    return rng.randint(-32768, 32767)


def random_operands(rng):
    return (iq(rng), iq(rng), iq(rng), iq(rng)), (phasor_part(rng), phasor_part(rng))


def corner_grid():
    """Every corner of the four tone parts against every corner of the two phasor parts."""
    corners = (IQ_CORNERS,) * 4 + (PHASOR_CORNERS,) * 2
    for li, lq, ri, rq, ci, cq in itertools.product(*corners):
        yield (li, lq, ri, rq), (ci, cq)


# STREAM

class Stream:
    def __init__(self, rng, spoil):
        self.rng = rng
        self.spoil = spoil
        self.lines = []
        self.slot = 0
        self.seen = set()
        self.repeated = False
        self.takes = 0

    def idle(self):
        self.lines.append((0, 0, 0, self.slot, 0, 0, 0, 0, len(self.seen), 0))

    def tone(self, path, channel, operands, phasor):
        li, lq, ri, rq = operands
        ci, cq = phasor
        word = ingest.tone_word(li, lq, ri, rq, channel, self.rng.getrandbits(9))
        phasor_word = (ci & 0xFFFF) | (cq & 0xFFFF) << 16
        new = (path, channel) not in self.seen
        product = ingest.product_word(*ingest.product(li, lq, ri, rq, ci, cq)) if new else 0
        if new and self.spoil and self.takes == 1000:
            product ^= 1 << 16
        self.lines.append((1, 0, path, self.slot, word, phasor_word, int(new), product, len(self.seen), 0))
        self.takes += 1
        if new:
            self.seen.add((path, channel))
        else:
            self.repeated = True

    def end(self):
        incomplete = int(len(self.seen) != TONES or self.repeated)
        self.lines.append((0, 1, 0, self.slot, 0, 0, 0, 0, len(self.seen), incomplete))
        self.seen = set()
        self.repeated = False
        self.slot ^= self.rng.random() < 0.7

    def gaps(self, percent):
        while self.rng.random() * 100 < percent:
            self.idle()

    def procedure(self, operand_source, missing, repeats, gap_percent):
        pairs = [(p, n) for p in range(ingest.PATHS) for n in range(ingest.CHANNELS)]
        self.rng.shuffle(pairs)
        pairs = pairs[missing:]
        for index, (path, channel) in enumerate(pairs):
            self.gaps(gap_percent)
            operands, phasor = next(operand_source)
            self.tone(path, channel, operands, phasor)
            if index < repeats:
                earlier = pairs[self.rng.randrange(index + 1)]
                self.tone(*earlier, *random_operands(self.rng))
        self.gaps(gap_percent)
        self.end()


def random_source(rng):
    while True:
        yield random_operands(rng)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--tones", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="spoil", action="store_true",
                        help="spoil one expected product, so the test must fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stream = Stream(rng, args.spoil)
    for _ in range(4):
        stream.idle()

    # Corner grid first, at full rate, then random procedures with gaps, repeats and
    # missing tones.
    grid = corner_grid()
    grid_tones = len(IQ_CORNERS) ** 4 * len(PHASOR_CORNERS) ** 2
    for _ in range(-(-grid_tones // TONES)):
        stream.procedure(itertools.chain(grid, random_source(rng)), 0, 0, 0)
    while stream.takes < args.tones:
        kind = rng.random()
        if kind < 0.6:
            stream.procedure(random_source(rng), 0, 0, 0)
        elif kind < 0.8:
            stream.procedure(random_source(rng), 0, 0, 20)
        else:
            stream.procedure(random_source(rng), rng.randint(0, 3), rng.randint(0, 4), 5)
    for _ in range(10):
        stream.idle()

    with open(args.output, "w") as out:
        out.write(HEADER)
        for line in stream.lines:
            out.write("%x %x %x %x %016x %08x %x %08x %x %x\n" % line)
    print(f"{len(stream.lines)} cycles, {stream.takes} tones, grid of {grid_tones}, seed {args.seed}"
          + (", one product spoiled" if args.spoil else ""))


if __name__ == "__main__":
    main()
