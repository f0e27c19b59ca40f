import math
import random

from .fixed import saturate, to_unsigned


def pack_complex(samples):
    word = 0
    for k, (i, q) in enumerate(samples):
        word |= to_unsigned(i, 16) << (32 * k) | to_unsigned(q, 16) << (32 * k + 16)
    return word


class Multitone:
    def __init__(self, seed, amplitude, tones=3, noise=0.02):
        generator = random.Random(seed)
        self.tones = [(generator.uniform(-0.2, 0.2), generator.uniform(0, 2 * math.pi))
                      for _ in range(tones)]
        self.amplitude = amplitude / tones
        self.noise = noise * amplitude
        self.generator = random.Random(seed + 1)
        self.cache = {}

    def sample(self, n):
        i = q = 0.0
        for frequency, phase in self.tones:
            angle = 2 * math.pi * frequency * n + phase
            i += math.cos(angle)
            q += math.sin(angle)
        i = i * self.amplitude + self.generator.gauss(0, self.noise)
        q = q * self.amplitude + self.generator.gauss(0, self.noise)
        return saturate(round(i), 16), saturate(round(q), 16)

    def word(self, port_time):
        if port_time not in self.cache:
            self.cache[port_time] = pack_complex([self.sample(4 * port_time + k) for k in range(4)])
        return self.cache[port_time]


def random_words(seed):
    generator = random.Random(seed)
    cache = {}

    def word(port_time):
        if port_time not in cache:
            cache[port_time] = generator.getrandbits(128)
        return cache[port_time]
    return word
