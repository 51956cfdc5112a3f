import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import cordic  # noqa: E402

LATENCY = 13
FOLLOWERS = 3
OPERAND_MIN = -(1 << 19)
OPERAND_MAX = (1 << 19) - 1

# Lane vectors stay below 2^19 / K in magnitude, the range the trace normalisation gives;
# beyond it the datapath, which carries two guard bits below the LSB, would wrap.
LIMIT = 220000

EDGES = [
    (0, 0), (1, 0), (-1, 0), (0, 1), (0, -1),
    (LIMIT, 0), (-LIMIT, 0), (0, LIMIT), (0, -LIMIT),
    (LIMIT, LIMIT), (-LIMIT, -LIMIT),
    (LIMIT, -LIMIT), (-LIMIT, LIMIT),
    (-200000, 40000),
    (-200000, -40000), (200000, 40000), (200000, -40000),
    (-1, 1), (-1, -1), (3, -LIMIT), (-LIMIT, 1),
]


def field(value, width):
    return value & ((1 << width) - 1)


class Lane:
    """Cycle list of lane inputs with the outputs the model gives for them."""

    def __init__(self, banks, rng):
        self.banks = banks
        self.rng = rng
        self.cycles = []
        self.bits = {}          # bank -> direction bits of the last steer

    def idle(self, count=1, enable=1):
        for _ in range(count):
            self.cycle(enable=enable)

    def random_bank(self):
        bank = self.rng.randrange(self.banks)
        return bank

    def garbage(self):
        return self.rng.randint(OPERAND_MIN, OPERAND_MAX)

    def cycle(self, lead=None, follow=(None, None, None), enable=1):
        """lead = (x, y, steer, bank); follow[f] = (x, y, bank, invert)."""
        entry = {"enable": enable}

        # Unused slots carry random data and a random steer to show they are ignored.
        if lead is None:
            entry["lead"] = (0, self.garbage(), self.garbage(), self.rng.randrange(2),
                             self.rng.randrange(self.banks))
            entry["lead_out"] = None
        else:
            x, y, steer, bank = lead
            magnitude, bits = cordic.vector(x, y)
            entry["lead"] = (1, x, y, steer, bank)
            entry["lead_out"] = magnitude

        entry["follow"] = []
        entry["follow_out"] = []
        for operand in follow:
            if operand is None:
                entry["follow"].append((0, self.garbage(), self.garbage(),
                                        self.rng.randrange(self.banks), self.rng.randrange(2)))
                entry["follow_out"].append(None)
                continue
            x, y, bank, invert = operand[:4]
            entry["follow"].append((1, x, y, bank, invert))
            if len(operand) > 4:
                entry["follow_out"].append(operand[4])
            else:
                entry["follow_out"].append(cordic.rotate(x, y, self.bits[bank], invert))

        # A steer changes the bits seen by followers from the next cycle on.
        if lead is not None and lead[2]:
            self.bits[lead[3]] = bits
        self.cycles.append(entry)

    def stimulus_word(self, entry):
        valid, x, y, steer, bank = entry["lead"]
        word = field(x, 20) | field(y, 20) << 20 | bank << 40 | steer << 42 | valid << 43
        for f, (valid, x, y, bank, invert) in enumerate(entry["follow"]):
            base = 44 + 44 * f
            word |= (field(x, 20) | field(y, 20) << 20 | bank << 40 | invert << 42
                     | valid << 43) << base
        word |= entry["enable"] << 176
        return word

    def expected_word(self, entry):
        word = 0
        if entry is None:
            return word
        if entry["lead_out"] is not None:
            word |= field(entry["lead_out"], 20) | 1 << 20
        for f, result in enumerate(entry["follow_out"]):
            if result is None:
                continue
            base = 21 + 41 * f
            word |= (field(result[0], 20) | field(result[1], 20) << 20 | 1 << 40) << base
        return word


def random_operand(rng):
    if rng.random() < 0.1:
        return rng.choice(EDGES)
    scale = rng.choice([20, 19, 16, 12, 8, 3])
    low = max(-LIMIT, -(1 << (scale - 1)))
    high = min(LIMIT, (1 << (scale - 1)) - 1)
    return rng.randint(low, high), rng.randint(low, high)


def steer_all(lane, rng):
    for bank in range(lane.banks):
        lane.cycle(lead=(*random_operand(rng), 1, bank))


def leader_quadrants(lane, rng):
    """Leader alone on the edge cases and on a ring of angles through every quadrant."""
    for x, y in EDGES:
        lane.cycle(lead=(x, y, 0, 0))
    radius = 300000
    for step in range(64):
        angle = 2 * math.pi * (step + 0.5) / 64
        x = int(round(radius * math.cos(angle)))
        y = int(round(radius * math.sin(angle)))
        lane.cycle(lead=(x, y, 0, 0))
    lane.idle(LATENCY)


def follower_banks(lane, rng):
    """Steer every bank, then rotate with every bank and both invert values."""
    steer_all(lane, rng)
    lane.idle(2)
    for _ in range(40):
        follow = []
        for _ in range(FOLLOWERS):
            follow.append((*random_operand(rng), lane.random_bank(), rng.randrange(2)))
        lane.cycle(follow=tuple(follow))
    for x, y in EDGES:
        for invert in range(2):
            for bank in range(lane.banks):
                lane.cycle(follow=((x, y, bank, invert), (y, x, bank, invert),
                                   (-x if x > OPERAND_MIN else x, y, bank, 1 - invert)))
    lane.idle(LATENCY)


def steer_then_follow(lane, rng):
    """A steer with followers of its bank in the same cycle (old bits) and the next (new)."""
    for bank in range(lane.banks):
        for _ in range(4):
            operand = random_operand(rng)
            same = (*random_operand(rng), bank, rng.randrange(2))
            lane.cycle(lead=(*operand, 1, bank), follow=(same, same, same))
            after = tuple((*random_operand(rng), bank, rng.randrange(2)) for _ in range(FOLLOWERS))
            lane.cycle(follow=after)
            lane.cycle(follow=after)
    # Leader magnitude passes in between must leave the banks alone.
    for bank in range(lane.banks):
        lane.cycle(lead=(*random_operand(rng), 0, bank),
                   follow=tuple((*random_operand(rng), bank, 0) for _ in range(FOLLOWERS)))
        lane.cycle(follow=tuple((*random_operand(rng), bank, 1) for _ in range(FOLLOWERS)))
    lane.idle(LATENCY)


def back_to_back_steers(lane, rng):
    """Steers of different banks on consecutive cycles, followers on every cycle."""
    for _ in range(12):
        order = list(range(lane.banks)) * 2
        rng.shuffle(order)
        for bank in order:
            follow = tuple((*random_operand(rng), lane.random_bank(), rng.randrange(2))
                           for _ in range(FOLLOWERS))
            lane.cycle(lead=(*random_operand(rng), 1, bank), follow=follow)
    lane.idle(LATENCY)


def enable_drop(lane, rng):
    """Enable falls right after operands are presented and while the lane is idle."""
    for _ in range(6):
        follow = tuple((*random_operand(rng), lane.random_bank(), rng.randrange(2))
                       for _ in range(FOLLOWERS))
        lane.cycle(lead=(*random_operand(rng), rng.randrange(2), lane.random_bank()),
                   follow=follow)
        lane.idle(rng.randrange(1, 20), enable=0)
    lane.idle(LATENCY, enable=0)


def swapped_operands(lane, rng, broken):
    """Follower 1 takes (y, x) with the opposite invert flag of follower 0's (x, y) and must
    give (y', x') of follower 0's result, which the register file relies on when it issues
    an operation swapped. Follower 2 repeats the check on another bank."""
    steer_all(lane, rng)
    lane.idle(2)
    operands = [(x, y) for x, y in EDGES if (x, y) != (0, 0)]
    operands += [random_operand(rng) for _ in range(150)]
    for x, y in operands:
        invert = rng.randrange(2)
        bank = lane.random_bank()
        other = lane.random_bank()
        straight = cordic.rotate(x, y, lane.bits[bank], invert)
        crossed = cordic.rotate(x, y, lane.bits[other], invert)
        flipped = invert if broken else 1 - invert
        lane.cycle(follow=((x, y, bank, invert),
                           (y, x, bank, flipped, (straight[1], straight[0])),
                           (y, x, other, flipped, (crossed[1], crossed[0]))))
    lane.idle(LATENCY)


def random_traffic(lane, rng, count):
    for _ in range(count):
        lead = None
        if rng.random() < 0.6:
            lead = (*random_operand(rng), int(rng.random() < 0.3), lane.random_bank())
        follow = []
        for _ in range(FOLLOWERS):
            if rng.random() < 0.8:
                follow.append((*random_operand(rng), lane.random_bank(), rng.randrange(2)))
            else:
                follow.append(None)
        enable = 1 if lead is not None or any(follow) else int(rng.random() < 0.5)
        lane.cycle(lead=lead, follow=tuple(follow), enable=enable)
    lane.idle(LATENCY)


def main():
    parser = argparse.ArgumentParser(description="Lane unit-test vectors from the reference model.")
    parser.add_argument("out")
    parser.add_argument("--banks", type=int, default=2, choices=[2, 4])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=3000)
    parser.add_argument("--break", dest="broken", choices=["expected", "enable", "swap"],
                        help="spoil one expected word, one enable or the swapped invert flags, to see the check fail")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    lane = Lane(arguments.banks, rng)
    lane.idle(2)
    leader_quadrants(lane, rng)
    follower_banks(lane, rng)
    steer_then_follow(lane, rng)
    back_to_back_steers(lane, rng)
    enable_drop(lane, rng)
    swapped_operands(lane, rng, arguments.broken == "swap")
    random_traffic(lane, rng, arguments.random)

    stimulus = [lane.stimulus_word(entry) for entry in lane.cycles]
    expected = [lane.expected_word(lane.cycles[c - LATENCY] if c >= LATENCY else None)
                for c in range(len(lane.cycles))]

    if arguments.broken == "expected":
        target = next(c for c in range(len(expected)) if expected[c] >> 20 & 1 and c > 200)
        expected[target] ^= 1 << 3
    elif arguments.broken == "enable":
        target = next(c for c in range(200, len(stimulus)) if stimulus[c] >> 43 & 1)
        stimulus[target] &= ~(1 << 176)

    os.makedirs(arguments.out, exist_ok=True)
    command = " ".join(["python3", "tests/unit/lane/vectors.py"] + sys.argv[1:])
    with open(os.path.join(arguments.out, "stimulus.hex"), "w") as handle:
        handle.write(f"// generated by {command}\n")
        handle.writelines(f"{word:048x}\n" for word in stimulus)
    with open(os.path.join(arguments.out, "expected.hex"), "w") as handle:
        handle.write(f"// generated by {command}\n")
        handle.writelines(f"{word:036x}\n" for word in expected)
    with open(os.path.join(arguments.out, "count.hex"), "w") as handle:
        handle.write(f"// generated by {command}\n{len(stimulus):x}\n")
    print(f"{len(stimulus)} cycles, {arguments.banks} banks, seed {arguments.seed}")


if __name__ == "__main__":
    main()
