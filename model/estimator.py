from dataclasses import dataclass, replace

from .ambiguity import Ambiguous
from .corrector import coefficient, cube, square
from .fixed import saturate, to_unsigned, unpack_lanes
from .params import ESTIMATOR_ID, ITERATION_OVERHEAD, RING_WORDS
from .ring import CaptureRing
from .timing import NOMINAL

RING_BASE = 0x800


@dataclass(frozen=True)
class Setting:
    channel: int = 0
    word_offset: int = 0
    lane_shift: int = 0
    h_minus: int = 0
    h_zero: int = 0x400
    h_plus: int = 0
    second_step: int = 0
    third_step: int = 0


def iteration_cycles(valid_words, word_offset):
    if valid_words - word_offset - 2 < 1:
        return 1
    return valid_words - word_offset + ITERATION_OVERHEAD


def accumulate(reference, feedback, setting, taps):
    # flat sample lists, oldest first, 4 (V - wo) samples each
    h_minus, h_zero, h_plus = setting.h_minus, setting.h_zero, setting.h_plus
    shift = setting.lane_shift
    squares = [square(x) for x in reference]
    cubes = [cube(x) for x in reference]
    sums = [0] * (2 * taps)
    for n in range(4, len(reference) - 4):
        filtered = (h_minus * reference[n - 1] + h_zero * reference[n]
                    + h_plus * reference[n + 1] + (1 << 9)) >> 10
        error = feedback[n + shift] - filtered
        for m in range(taps):
            sums[m] += error * squares[n - m]
            sums[taps + m] += error * cubes[n - m]
    return sums


def update(active, sums, setting):
    taps = len(active) // 2
    result = []
    for index, (value, total) in enumerate(zip(active, sums)):
        shift = 19 + (setting.second_step if index < taps else setting.third_step)
        delta = (total + (1 << (shift - 1))) >> shift
        result.append(saturate(value - delta if setting.h_zero >= 0 else value + delta, 12))
    return result


def flatten(words):
    return [sample for word in words for sample in unpack_lanes(word)]


def block_update(reference_words, feedback_words, setting, active, taps):
    sums = accumulate(flatten(reference_words), flatten(feedback_words), setting, taps)
    return update(active, sums, setting), sums


class EstimatorModel:
    def __init__(self, taps, timing=NOMINAL):
        self.taps = taps
        self.ncoef = 2 * taps
        self.timing = timing
        self.ring = CaptureRing(timing.feedback_write_delay, feedback=True)
        self.reset_pending = None
        self.edge = -1
        self.est_out = {}
        self.rsp_out = {}
        self.snapshots = {}
        self.iterations = []
        self.clear()

    def clear(self):
        self.setting = Setting()
        self.busy = False
        self.iteration = None
        self.arm_ports = set()
        self.trigger_ports = set()
        self.held_arm = False
        self.status_changes = []
        self.readback = []
        self.history = []

    def status_word(self, c):
        busy, done, error, cycles = False, False, False, 0
        for edge, state in self.status_changes:
            if edge <= c:
                busy, done, error, cycles = state
        return int(busy) | int(done) << 1 | int(error) << 2 | cycles << 16

    def drive(self, edge, **fields):
        slot = self.est_out.setdefault(edge, {})
        for name in fields:
            if name in slot and name not in ("est_arm", "est_trigger"):
                raise Ambiguous(f"two estimator requests driven at edge {edge}")
        slot.update(fields)

    def step(self, rst_n, request, fb_valid, fb_data, fb_trigger, readback):
        self.edge += 1
        c = self.edge
        response = self.rsp_out.pop(c, None)

        in_reset = self.reset_pending
        self.reset_pending = None if rst_n is None else (0 if rst_n else 1)
        if in_reset is None or in_reset:
            self.rsp_out.clear()
            self.est_out.clear()
            self.snapshots.clear()
            self.clear()
            self.ring.drop_in_flight()
            in_reset = 1

        if not in_reset and readback is not None and self.iteration is not None:
            self.iteration["readback"].append(readback)

        # feedback capture
        if not in_reset and fb_trigger:
            self.trigger_ports.add(c + 8)
            self.drive(c + 4, est_trigger=1)
        self.ring.present(c, fb_data if fb_valid else 0, c in self.arm_ports,
                          c in self.trigger_ports, bool(fb_valid))
        self.arm_ports.discard(c)
        self.trigger_ports.discard(c)

        if not in_reset and request is not None:
            write, address, data = request
            if write:
                self.register_write(c, address, data)
            else:
                self.register_read(c, address)

        if self.iteration is not None:
            self.advance_iteration(c)

        for tag, word in self.ring.tick(c):
            kind, half = tag
            if kind == "est":
                self.iteration["feedback"].append(word)
            else:
                self.schedule(c + 3, (word >> (32 * half)) & 0xFFFF_FFFF)
        if c in self.snapshots:
            address = self.snapshots.pop(c)
            value = self.ring.status() if address == 0x009 else self.ring.gapfree
            self.schedule(c + 2, value)
        return response, self.est_out.pop(c, {})

    def schedule(self, edge, value):
        if edge in self.rsp_out:
            raise Ambiguous(f"two estimator responses at edge {edge}")
        self.rsp_out[edge] = value

    # registers

    def arm(self, c):
        self.arm_ports.add(c + 12)
        self.drive(c + 8, est_arm=1)

    def register_write(self, c, address, data):
        s = self.setting
        if address == 0x001:
            if data & 1:
                self.start(c)
            if data & 2:
                if self.busy and self.iteration["reads_left"]:
                    self.held_arm = True
                else:
                    self.arm(c)
            if data & 4:
                self.ring.request_clear(c + 1)
        elif address == 0x003:
            self.setting = replace(s, channel=data & 3)
        elif address == 0x004:
            self.setting = replace(s, word_offset=data & 0x3FF, lane_shift=(data >> 16) & 3)
        elif address == 0x005:
            self.setting = replace(s, h_minus=coefficient(data))
        elif address == 0x006:
            self.setting = replace(s, h_zero=coefficient(data))
        elif address == 0x007:
            self.setting = replace(s, h_plus=coefficient(data))
        elif address == 0x008:
            self.setting = replace(s, second_step=data & 0xF, third_step=(data >> 4) & 0xF)
        else:
            return
        self.history.append((c, address))

    def register_value(self, c, address):
        s = self.setting
        if address == 0x000:
            return ESTIMATOR_ID + self.taps
        if address == 0x002:
            return self.status_word(c)
        if address == 0x003:
            return s.channel
        if address == 0x004:
            return s.word_offset | s.lane_shift << 16
        if address == 0x005:
            return to_unsigned(s.h_minus, 32)
        if address == 0x006:
            return to_unsigned(s.h_zero, 32)
        if address == 0x007:
            return to_unsigned(s.h_plus, 32)
        if address == 0x008:
            return s.second_step | s.third_step << 4
        return 0

    def register_read(self, c, address):
        for edge, written in self.history:
            if written == address and c - 2 <= edge:
                raise Ambiguous(f"estimator register {address:#x} read at {c} right after a write")
        if address in (0x009, 0x00A):
            self.snapshots[c + 1] = address
        elif RING_BASE <= address < RING_BASE + 0x800:
            offset = address - RING_BASE
            self.ring.request_register_read(c + 1, offset >> 1, ("reg", offset & 1))
        else:
            self.schedule(c + 3, self.register_value(c, address))

    # block-LMS iteration

    def start(self, c):
        if self.busy:
            return
        ring = self.ring
        if self.trigger_ports or any(trigger for _, _, trigger, _ in ring.incoming.values()):
            raise Ambiguous(f"iteration started at {c} while a trigger is in flight")
        arming = self.arm_ports or any(arm for _, arm, _, _ in ring.incoming.values())
        frozen = ring.armed and ring.frozen and not arming
        valid_words = ring.gapfree if frozen else 0
        setting = self.setting
        cycles = iteration_cycles(valid_words, setting.word_offset)
        latency = self.timing.status_latency
        previous_cycles = self.status_word(c) >> 16
        if cycles == 1:
            self.status_changes.append((c + 1, (False, True, True, 1)))
            return
        self.busy = True
        self.status_changes.append((c + 1, (True, False, False, previous_cycles)))
        words = valid_words - setting.word_offset
        first_coefficient = c + self.timing.estimator_coefficient_start
        first_read = first_coefficient + self.ncoef + self.timing.estimator_ring_gap
        last_read = first_read + words - 1
        self.iteration = {
            "start": c, "setting": setting, "valid_words": valid_words, "cycles": cycles,
            "words": words, "first_coefficient": first_coefficient, "first_read": first_read,
            "last_read": last_read, "readback": [], "feedback": [], "pointer": ring.write_pointer,
            "end": c + cycles, "reads_left": True, "result": None,
        }
        self.status_changes.append((c + cycles + latency, (False, True, False, cycles)))

    def advance_iteration(self, c):
        it = self.iteration
        setting = it["setting"]
        channel = setting.channel
        pointer = it["pointer"]

        # coefficient reads, then both rings in lock-step, oldest first
        if it["first_coefficient"] <= c < it["first_coefficient"] + self.ncoef:
            self.drive(c, est_valid=1, est_channel=channel, est_op=1,
                       est_addr=c - it["first_coefficient"])
        if it["first_read"] <= c <= it["last_read"]:
            j = c - it["first_read"]
            age = it["valid_words"] - 1 - j
            self.drive(c, est_valid=1, est_channel=channel, est_op=2,
                       est_addr=(pointer - 1 - age) % RING_WORDS)
            feedback_age = it["valid_words"] - 1 - setting.word_offset - j
            self.ring.request_estimator_read(c + 1, (pointer - 1 - feedback_age) % RING_WORDS, ("est", 0))
        if c == it["last_read"]:
            it["reads_left"] = False
            if self.held_arm:
                self.held_arm = False
                self.arm(c)

        # shadow writes end exactly at the counted cycle
        first_write = it["end"] - self.ncoef + 1
        if first_write <= c <= it["end"]:
            if it["result"] is None:
                it["result"] = self.compute(it)
            k = c - first_write
            index = k if self.timing.estimator_write_order == "up" else self.ncoef - 1 - k
            self.drive(c, est_valid=1, est_channel=channel, est_op=0, est_addr=index,
                       est_data=to_unsigned(it["result"][index], 12))
        if c == it["end"]:
            self.busy = False
            self.iterations.append(it)
            self.iteration = None

    def compute(self, it):
        readback = it["readback"]
        if len(readback) != self.ncoef + it["words"] or len(it["feedback"]) != it["words"]:
            raise RuntimeError("iteration data incomplete before the shadow writes")
        active = [coefficient(value) for value in readback[:self.ncoef]]
        reference = readback[self.ncoef:]
        result, sums = block_update(reference, it["feedback"], it["setting"], active, self.taps)
        it["active"] = active
        it["sums"] = sums
        return result
