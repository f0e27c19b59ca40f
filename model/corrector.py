from .fixed import round_shift, saturate, to_signed

SUM_BITS = 19
COEFFICIENT_BITS = 12


def square(x):
    return (x * x + (1 << 14)) >> 15


def cube(x):
    return (square(x) * x + (1 << 14)) >> 15


def corrector_sum(history, n, coefficients, taps):
    total = 0
    for m in range(taps):
        x = history[n - m]
        total += coefficients[m] * square(x) + coefficients[taps + m] * cube(x)
    return to_signed(history[n] + round_shift(total, 11), SUM_BITS)


def correct_sample(history, n, coefficients, taps):
    return saturate(corrector_sum(history, n, coefficients, taps), 16)


def correct_word(previous, current, coefficients, taps):
    history = list(previous) + list(current)
    return [correct_sample(history, 4 + lane, coefficients, taps) for lane in range(4)]


def coefficient(value):
    return to_signed(value, COEFFICIENT_BITS)
