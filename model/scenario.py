from .decoder import OP_READ, OP_WRITE, READ_FIRST_BOUND, READ_WORD_BOUND, header
from .params import CHANNELS
from .top import TopStim


class TopScenario:
    def __init__(self, cycles):
        self.lines = [TopStim(rst_tx_n=1) for _ in range(cycles)]
        self.cursor = 0
        self.gaps = set()

    def __len__(self):
        return len(self.lines)

    def reset(self, start, length):
        for c in range(start, start + length):
            self.lines[c].rst_tx_n = 0
        return start + length

    def samples(self, channel, start, stop, source, valid=1):
        for c in range(start, min(stop, len(self.lines))):
            self.lines[c].smp_valid[channel] = valid
            self.lines[c].smp_data[channel] = source(c)

    def all_samples(self, start, stop, sources):
        for k in range(CHANNELS):
            self.samples(k, start, stop, sources[k])

    def hop(self, channel, edge, profile):
        self.lines[edge].hop_strobe[channel] = 1
        self.lines[edge].hop_profile[channel] = profile

    def feedback(self, start, stop, words):
        for c in range(start, min(stop, len(self.lines))):
            valid = c not in self.gaps
            self.lines[c].fb_valid = int(valid)
            self.lines[c].fb_data = words(c) if valid else 0

    def feedback_gap(self, start, stop):
        for c in range(start, stop):
            self.gaps.add(c)
            self.lines[c].fb_valid = 0
            self.lines[c].fb_data = 0

    def trigger(self, edge):
        self.lines[edge].fb_trigger = 1

    # packets, placed back to back from the cursor

    def at(self, edge):
        if edge < self.cursor:
            raise ValueError(f"packet at {edge} overlaps the previous one ending at {self.cursor}")
        self.cursor = edge
        return self

    def words(self, words, gap=0):
        for word in words:
            line = self.lines[self.cursor]
            if line.cfg_in_valid:
                raise ValueError(f"two cfg words at {self.cursor}")
            line.cfg_in_valid = 1
            line.cfg_in_data = word
            self.cursor += 1
        self.cursor += gap
        return self

    def write(self, target, address, values, gap=0):
        return self.words([header(OP_WRITE, target, address, len(values))] + list(values), gap)

    def read(self, target, address, count=1, wait=0):
        self.words([header(OP_READ, target, address, count)])
        self.cursor += READ_FIRST_BOUND + READ_WORD_BOUND * count + wait
        return self

    def idle(self, cycles):
        self.cursor += cycles
        return self
