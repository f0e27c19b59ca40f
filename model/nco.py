from dataclasses import dataclass

from .fixed import to_unsigned

PHASE_BITS = 48
REMAINDER_BITS = 32


@dataclass(frozen=True)
class Profile:
    frequency: int = 0
    step: int = 0
    modulus: int = 1
    phase: int = 0


@dataclass(frozen=True)
class Terms:
    frequency: tuple
    remainder: tuple
    difference: tuple
    modulus: int


def derived_terms(profile):
    frequency = []
    remainder = []
    difference = []
    for k in range(1, 5):
        t = k * profile.step
        q = 0

        # three conditional subtractions, as the hardware does them
        for _ in range(3):
            if t >= profile.modulus:
                t -= profile.modulus
                q += 1

        frequency.append(to_unsigned(k * profile.frequency + q, PHASE_BITS))
        remainder.append(to_unsigned(t, REMAINDER_BITS))
        difference.append(to_unsigned(t, REMAINDER_BITS) - profile.modulus)
    return Terms(tuple(frequency), tuple(remainder), tuple(difference), profile.modulus)


class NcoLoop:
    def __init__(self):
        self.reset(Profile())

    def reset(self, profile):
        self.load(profile)

    def load(self, profile):
        self.phase = profile.phase
        self.remainder = 0
        self.terms = derived_terms(profile)

    def advance(self):
        terms = self.terms
        plain = self.remainder + terms.remainder[3]
        wrapped = self.remainder + terms.difference[3]
        carry = 1 if wrapped >= 0 else 0
        self.remainder = to_unsigned(wrapped if carry else plain, REMAINDER_BITS)
        self.phase = to_unsigned(self.phase + terms.frequency[3] + carry, PHASE_BITS)

    def lane_phases(self):
        terms = self.terms
        phases = [self.phase]
        for k in range(3):
            carry = 1 if self.remainder + terms.difference[k] >= 0 else 0
            phases.append(to_unsigned(self.phase + terms.frequency[k] + carry, PHASE_BITS))
        return phases
