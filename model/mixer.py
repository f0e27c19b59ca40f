from .fixed import round_shift, saturate_symmetric, to_signed
from .sincos import phase_angle, sine_cosine

LIMIT = 32767


def mix(i, q, sine, cosine):
    product = i * cosine - q * sine
    return saturate_symmetric(round_shift(product, 15), LIMIT)


def mix_word(data, valid, phases):
    if not valid:
        return [0, 0, 0, 0]
    samples = []
    for lane in range(4):
        i = to_signed(data >> (32 * lane), 16)
        q = to_signed(data >> (32 * lane + 16), 16)
        sine, cosine = sine_cosine(phase_angle(phases[lane]))
        samples.append(mix(i, q, sine, cosine))
    return samples
