def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def saturate_symmetric(value, limit):
    return min(max(value, -limit), limit)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def pack_lanes(values, width=16):
    word = 0
    for lane, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * lane)
    return word


def unpack_lanes(word, count=4, width=16):
    return [to_signed(word >> (width * lane), width) for lane in range(count)]
