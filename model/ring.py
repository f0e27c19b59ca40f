from collections import deque

from .ambiguity import Ambiguous
from .params import RING_WORDS


class CaptureRing:
    def __init__(self, write_delay, feedback=False):
        self.write_delay = write_delay
        self.feedback = feedback
        self.memory = [None] * RING_WORDS
        self.reset()

    def reset(self):
        self.armed = False
        self.frozen = False
        self.write_pointer = 0
        self.count = 0
        self.overrun = False
        self.gapfree = 0
        self.incoming = {}
        self.clears = set()
        self.estimator_reads = {}
        self.register_reads = deque()

    def drop_in_flight(self):
        # captures already presented but not yet written leave their words undefined
        armed, frozen, pointer = self.armed, self.frozen, self.write_pointer
        for edge in sorted(self.incoming):
            _, arm, trigger, _ = self.incoming[edge]
            if arm:
                armed, frozen, pointer = True, False, 0
            if armed and not frozen:
                self.memory[pointer] = None
                pointer = (pointer + 1) % RING_WORDS
                if trigger and not arm:
                    frozen = True
        self.reset()

    def present(self, port_time, word, arm, trigger, valid=True):
        self.incoming[port_time + self.write_delay] = (word, arm, trigger, valid)

    def request_clear(self, edge):
        self.clears.add(edge)

    def request_estimator_read(self, edge, address, tag):
        self.estimator_reads[edge] = (address, tag)

    def request_register_read(self, edge, address, tag):
        self.register_reads.append((edge, address, tag))

    def capturing(self):
        return self.armed and not self.frozen

    def status(self):
        return (int(self.armed) | int(self.frozen) << 1 | int(self.overrun) << 2
                | self.count << 4 | self.write_pointer << 16)

    def address_of_age(self, age):
        return (self.write_pointer - 1 - age) % RING_WORDS

    def tick(self, edge):
        if edge in self.clears:
            self.clears.discard(edge)
            self.overrun = False

        # capture of the word presented write_delay edges ago
        written_bank = None
        if edge in self.incoming:
            word, arm, trigger, valid = self.incoming.pop(edge)
            if arm:
                self.armed = True
                self.frozen = False
                self.write_pointer = 0
                self.count = 0
                self.gapfree = 0
            if self.armed and not self.frozen:
                if self.count == RING_WORDS:
                    self.overrun = True
                self.memory[self.write_pointer] = word if valid else 0
                written_bank = self.write_pointer & 3
                self.write_pointer = (self.write_pointer + 1) % RING_WORDS
                self.count = min(self.count + 1, RING_WORDS)
                self.gapfree = min(self.gapfree + 1, RING_WORDS) if valid else 0
                if trigger and not arm:
                    self.frozen = True

        # one read a cycle, the estimator first, capture writes win the bank
        served = []
        if edge in self.estimator_reads:
            address, tag = self.estimator_reads.pop(edge)
            if written_bank == (address & 3):
                # the read is made in the next cycle, when the capture has moved on
                if edge + 1 in self.estimator_reads:
                    raise Ambiguous(f"estimator read of ring word {address} waits at edge {edge} "
                                    "for a bank that the next estimator read needs")
                self.estimator_reads[edge + 1] = (address, tag)
            else:
                served.append((tag, self._word(address)))
        elif self.register_reads:
            earliest, address, tag = self.register_reads[0]
            if earliest <= edge and written_bank != (address & 3):
                self.register_reads.popleft()
                served.append((tag, self._word(address)))
        return served

    def _word(self, address):
        word = self.memory[address]
        if word is None:
            raise Ambiguous(f"read of ring word {address}, which holds no defined value")
        return word
