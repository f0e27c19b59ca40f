import math

from .fixed import saturate, unpack_lanes, pack_lanes


def linear_delay(fraction):
    return [1.0 - fraction, fraction]


def sinc_delay(fraction, half=8):
    taps = []
    for n in range(-half + 1, half + 1):
        t = n - fraction
        window = 0.5 + 0.5 * math.cos(math.pi * t / (half + 0.5))
        taps.append((math.sin(math.pi * t) / (math.pi * t) if t else 1.0) * window)
    return taps, half - 1


class FeedbackPath:
    def __init__(self, gain, delay, fraction, second=(0.0,), third=(0.0,), sinc=False):
        self.gain = gain
        self.delay = delay
        self.second = second
        self.third = third
        if sinc:
            self.taps, self.lead = sinc_delay(fraction)
        else:
            self.taps, self.lead = linear_delay(fraction), 0

    def analog(self, dac):
        output = []
        for n, y in enumerate(dac):
            value = float(y)
            for m, a in enumerate(self.second):
                past = dac[n - m] if n >= m else 0
                value += a * past * past / 32768.0
            for m, a in enumerate(self.third):
                past = dac[n - m] if n >= m else 0
                value += a * past * past * past / (32768.0 * 32768.0)
            output.append(value)
        return output

    def receive(self, analog):
        samples = []
        for n in range(len(analog)):
            value = 0.0
            for j, tap in enumerate(self.taps):
                index = n - self.delay - j + self.lead
                if 0 <= index < len(analog):
                    value += tap * analog[index]
            samples.append(saturate(round(self.gain * value), 16))
        return samples


def dac_samples(dac_words):
    flat = []
    for word in dac_words:
        flat.extend(unpack_lanes(word) if word is not None else [0, 0, 0, 0])
    return flat


def feedback_words(path, dac_words):
    samples = path.receive(path.analog(dac_samples(dac_words)))
    return [pack_lanes(samples[4 * q:4 * q + 4]) for q in range(len(dac_words))]
