import math

QUARTER = 16384


def _round_away(value):
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


TABLE = tuple(_round_away(32767 * math.sin(math.pi / 2 * j / 256)) for j in range(257))


def sine_quarter(v):
    j = v >> 6
    f = v & 63
    if j == 256:
        return TABLE[256]
    return TABLE[j] + (((TABLE[j + 1] - TABLE[j]) * f + 32) >> 6)


def sine_cosine(theta):
    quadrant = (theta >> 14) & 3
    u = theta & (QUARTER - 1)
    su = sine_quarter(u)
    cu = sine_quarter(QUARTER - u)
    if quadrant == 0:
        return su, cu
    if quadrant == 1:
        return cu, -su
    if quadrant == 2:
        return -su, -cu
    return -cu, su


def phase_angle(phase):
    return (phase >> 32) & 0xFFFF
