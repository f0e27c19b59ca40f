import math
import random

from .nco import NcoLoop, Profile

PHASE_MASK = (1 << 48) - 1

# every lane angle of these hops sits at 0x3FFF or 0x4000, where one count of theta moves
# the cosine by 3 and a full-scale I by as much
CROSSED = 0x4000_0000_0000
BELOW = CROSSED - 1

WINDOW = 12


def trajectory(frequency, step, modulus, words):
    loop = NcoLoop()
    loop.load(Profile(frequency, step, modulus, 0))
    rows = []
    for n in range(words):
        if n:
            loop.advance()
        carries = [int(loop.remainder + d >= 0) for d in loop.terms.difference[:3]]
        rows.append((loop.remainder, loop.lane_phases(), carries))
    return loop.terms, rows


def placed(frequency, step, modulus, word, lane, crossed):
    _, rows = trajectory(frequency, step, modulus, word + 1)
    target = CROSSED if crossed else BELOW
    phase = (target - rows[word][1][lane]) & PHASE_MASK
    return Profile(frequency, step, modulus, phase)


def log_uniform(rng, low, high):
    value = int(2 ** rng.uniform(math.log2(low), math.log2(high)))
    return min(max(value, low), high - 1)


# kinds of hop, each placing one lane of one word on the boundary

def slow(rng):
    # lane 0 one count below the boundary until the first wrap, so every lane carry shows
    modulus = log_uniform(rng, 1 << 12, 1 << 32)
    wraps = rng.randrange(3, WINDOW - 2)
    step = max(1, modulus // (4 * wraps) - rng.randrange(3))
    return placed(0, step, modulus, 0, 0, False)


def quotient(rng):
    modulus = log_uniform(rng, 3, 1 << 32)
    step = min(int(modulus * rng.uniform(0.26, 3.2)), (1 << 32) - 1)
    terms, rows = trajectory(0, step, modulus, WINDOW)
    counts = [f & 0xFFFF_FFFF for f in terms.frequency]
    odd = [k for k in range(1, 4) if counts[k - 1] & 1]
    lane = rng.choice(odd) if odd else max(range(1, 4), key=lambda k: counts[k - 1])
    return placed(0, step, modulus, rng.randrange(WINDOW // 2), lane, True)


def events(step, modulus, lanes_only):
    terms, rows = trajectory(0, step, modulus, WINDOW)
    found = []
    for n, (remainder, _, _) in enumerate(rows):
        for k in range(1, 4):
            total = remainder + terms.difference[k - 1]
            if total in (0, -1):
                found.append((n, k, total == 0, terms.difference[k - 1] & 1))
        total = remainder + terms.difference[3]
        if not lanes_only and total in (0, -1) and n + 1 < WINDOW:
            found.append((n + 1, 0, total == 0, 0))
    return found


def exact(rng, lanes_only, odd_lane=None):
    # a carry or wrap decided by a sum of exactly 0 or -1
    while True:
        modulus = rng.randrange(3, 400) | 1 if rng.random() < 0.7 else log_uniform(rng, 3, 1 << 32)
        step = rng.randrange(1, 3 * modulus) % (1 << 32)
        found = events(step, modulus, lanes_only)
        if odd_lane is not None:
            found = [e for e in found if e[1] == odd_lane and e[2] and e[3]]
        if found:
            word, lane, crossed, _ = rng.choice(found)
            return placed(0, step, modulus, word, lane, crossed)


def carry(rng):
    return exact(rng, True)


def carry_odd(rng):
    return exact(rng, True, odd_lane=rng.randrange(1, 4))


def wrap(rng):
    while True:
        modulus = rng.randrange(3, 400) if rng.random() < 0.7 else log_uniform(rng, 3, 1 << 32)
        step = rng.randrange(1, 3 * modulus) % (1 << 32)
        found = [e for e in events(step, modulus, False) if e[1] == 0]
        if found:
            word, lane, crossed, _ = rng.choice(found)
            return placed(0, step, modulus, word, lane, crossed)


def large(rng):
    # every bit of the compare and the phase adds is used
    modulus = rng.randrange(1 << 31, 1 << 32)
    step = rng.getrandbits(32)
    frequency = rng.getrandbits(48)
    _, rows = trajectory(frequency, step, modulus, WINDOW)
    word = rng.randrange(1, WINDOW)
    lane = rng.randrange(1, 4)
    return placed(frequency, step, modulus, word, lane, bool(rows[word][2][lane - 1]))


KINDS = (slow, quotient, carry, carry_odd, wrap, large)


def boundary_rounds(seed, rounds):
    # each round gives the four profiles of one channel, every kind on every profile in turn
    rng = random.Random(seed)
    offset = rng.randrange(len(KINDS))
    return [[KINDS[(offset + r + 5 * p) % len(KINDS)](rng) for p in range(4)]
            for r in range(rounds)]
