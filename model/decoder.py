import math

from .ambiguity import Ambiguous
from .params import REGISTER_BUS_DELAY

STATUS_OK = 0x00
STATUS_OP = 0x01
STATUS_TARGET = 0x02
STATUS_RESERVED = 0x03

OP_WRITE = 1
OP_READ = 2

# bounds the cases rely on for acceptance, written into the specification
WRITE_STATUS_BOUND = 8
READ_FIRST_BOUND = 16
READ_WORD_BOUND = 32


def header(op, target, address, count, reserved=0):
    return op << 30 | target << 27 | reserved << 24 | (count - 1) << 16 | address


def status_word(word):
    op = word >> 30
    target = (word >> 27) & 7
    reserved = (word >> 24) & 7
    if op not in (OP_WRITE, OP_READ):
        status = STATUS_OP
    elif target > 5:
        status = STATUS_TARGET
    elif reserved:
        status = STATUS_RESERVED
    else:
        status = STATUS_OK
    return (word & 0xF8FF_0000) | status, status


class Entry:
    def __init__(self, early, late, word=None):
        self.early = early
        self.late = late
        self.word = word
        self.early_drain = None
        self.late_drain = None


class Decoder:
    def __init__(self, timing, ready):
        self.timing = timing
        self.ready = ready
        self.entries = []
        self.requests = {}
        self.packet = None
        self.read = None
        self.read_entries = []
        self.wait_bound = lambda target, address, edge: 0

    # output queue bounds

    def drain(self, avail, previous):
        edge = max(avail, previous + 1)
        while edge < len(self.ready) and not self.ready[edge]:
            edge += 1
        return edge if edge < len(self.ready) else math.inf

    def emit(self, early, late, word=None):
        entry = Entry(early, late, word)
        previous = self.entries[-1] if self.entries else None
        entry.early_drain = self.drain(early, previous.early_drain if previous else -1)
        entry.late_drain = self.drain(late, previous.late_drain if previous else -1)
        self.entries.append(entry)
        return entry

    def possibly_waiting(self, c):
        # with cfg_out_ready held high the lane never throttles writes
        waiting = [entry for entry in self.entries if entry.early <= c <= entry.late_drain
                   and getattr(entry, "status", False)]
        if waiting and all(self.ready[edge] for edge in range(waiting[0].early, c + 1)):
            return 0
        return len(waiting)

    def surely_waiting(self, c):
        return sum(1 for entry in self.entries if entry.late + 3 <= c < entry.early_drain
                   and getattr(entry, "status", False))

    def read_in_progress(self, c):
        return any(entries[-1].late_drain >= c for entries in self.read_entries)

    def read_surely_in_progress(self, c):
        return any(first.early + 1 <= c < entries[-1].early_drain
                   for first, entries in ((group[0], group) for group in self.read_entries))

    # per edge

    def reset(self, c):
        for entry in self.entries:
            if entry.late_drain >= c and entry.early_drain != math.inf:
                raise Ambiguous(f"reset at {c} while a cfg_out word may still wait")
        if self.read is not None or (self.packet is not None and self.packet["left"] > 0 and self.packet["op"] == OP_READ):
            raise Ambiguous(f"reset at {c} during a register read")
        self.packet = None
        self.read = None
        self.requests = {}

    def request_at(self, c):
        return self.requests.pop(c, None)

    def response(self, c, value):
        if self.read is None:
            raise RuntimeError(f"response at {c} with no read outstanding")
        read = self.read
        read["entries"][read["index"]].word = value
        read["index"] += 1
        if read["index"] == read["count"]:
            self.read = None
        else:
            self.requests[c + self.timing.decoder_turnaround] = (
                read["target"], 0, (read["address"] + read["index"]) & 0xFFFF, 0)

    def accept(self, c, word, in_reset):
        if in_reset:
            raise Ambiguous(f"cfg word presented at {c} during reset")
        if self.read_in_progress(c):
            raise Ambiguous(f"cfg word presented at {c} while a read may still be in progress")
        if self.possibly_waiting(c) >= 2:
            raise Ambiguous(f"cfg word presented at {c} with two status words possibly waiting")

        packet = self.packet
        if packet is not None:
            packet["left"] -= 1
            index = packet["count"] - packet["left"] - 1
            if packet["status"] == STATUS_OK:
                self.requests[c + REGISTER_BUS_DELAY] = (
                    packet["target"], 1, (packet["address"] + index) & 0xFFFF, word)
            if packet["left"] == 0:
                entry = self.emit(c + 1, c + WRITE_STATUS_BOUND, packet["status_word"])
                entry.status = True
                self.packet = None
            return

        answer, status = status_word(word)
        op = word >> 30
        target = (word >> 27) & 7
        count = ((word >> 16) & 0xFF) + 1
        address = word & 0xFFFF
        if op == OP_WRITE:
            self.packet = {"op": op, "target": target, "count": count, "left": count,
                           "address": address, "status": status, "status_word": answer}
            return
        if op != OP_READ or status != STATUS_OK:
            entry = self.emit(c + 1, c + WRITE_STATUS_BOUND, answer)
            entry.status = True
            if op == OP_READ:
                self.read_entries.append([entry])
            return

        # read: status word first, then one request at a time
        wait = self.wait_bound(target, address, c)
        group = [self.emit(c + 1, c + WRITE_STATUS_BOUND, answer)]
        for k in range(count):
            group.append(self.emit(c + 5 + k, c + READ_FIRST_BOUND + READ_WORD_BOUND * (k + 1) + wait))
        self.read_entries.append(group)
        self.read = {"target": target, "address": address, "count": count, "index": 0,
                     "entries": group[1:]}
        self.requests[c + REGISTER_BUS_DELAY] = (target, 0, address, 0)

    def check_ready_low(self, c, in_reset, was_in_reset):
        if in_reset and was_in_reset:
            return
        if self.read_surely_in_progress(c) or self.surely_waiting(c) >= 2:
            return
        raise Ambiguous(f"cfg_in_ready is not surely low at {c}")

    def words(self):
        missing = [entry for entry in self.entries if entry.word is None]
        if missing:
            raise RuntimeError(f"{len(missing)} read responses never arrived")
        return [entry.word for entry in self.entries]
