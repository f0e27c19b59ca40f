from dataclasses import dataclass
from typing import Optional

from .ambiguity import Ambiguous
from .corrector import coefficient, correct_word
from .fixed import pack_lanes, to_unsigned
from .mixer import mix_word
from .nco import NcoLoop, Profile
from .params import (CHANNEL_ID, COMMIT_REACH, LATENCY, PLAIN_READ_DELAY,
                     PROFILE_SETTLE)
from .ring import CaptureRing
from .timing import NOMINAL

PROFILE_BASE = 0x100
RING_BASE = 0x800


@dataclass
class ChannelInputs:
    rst_n: int = 0
    smp_valid: int = 0
    smp_data: int = 0
    hop_strobe: int = 0
    hop_profile: int = 0
    reg_valid: int = 0
    reg_write: int = 0
    reg_addr: int = 0
    reg_wdata: int = 0
    est_valid: int = 0
    est_op: int = 0
    est_addr: int = 0
    est_data: int = 0
    est_arm: int = 0
    est_trigger: int = 0


@dataclass
class ChannelOutputs:
    dac: Optional[int]
    rsp: Optional[int]
    rb: Optional[int]
    settled: bool = True


def sign_extend_32(value):
    return to_unsigned(value, 32)


def sign_extend_64(value):
    return to_unsigned(value, 64)


class ChannelModel:
    def __init__(self, taps, timing=NOMINAL):
        self.taps = taps
        self.ncoef = 2 * taps
        self.timing = timing
        self.strict_reset = True
        self.edge = -1
        self.reset_pending = None
        self.unknown_words = set()
        self.unsettled = {0}
        self.last_hop = None
        self.nco = NcoLoop()
        self.ring = CaptureRing(timing.ring_write_delay)
        self.dac_out = {}
        self.rsp_out = {}
        self.rb_out = {}
        self.status_reads = {}
        self.previous_x = [0, 0, 0, 0]
        self.dropped = set()
        self.pending = {}
        self.clear_configuration()

    def clear_configuration(self):
        self.profiles = [Profile()] * 4
        self.profile_log = []
        self.shadow = [0] * self.ncoef
        self.shadow_log = []
        self.commits = []

    # register views with the variant's read offset

    def shadow_at(self, index, limit):
        value = 0
        for edge, position, written in self.shadow_log:
            if edge <= limit and position == index:
                value = written
        return value

    def profile_at(self, index, limit):
        profile = Profile()
        for edge, position, written in self.profile_log:
            if edge <= limit and position == index:
                profile = written
        return profile

    def active_at(self, limit):
        active = (0,) * self.ncoef
        for edge, values in self.commits:
            if edge <= limit:
                active = values
        return active

    def coefficients_for(self, port_time):
        return self.active_at(port_time + COMMIT_REACH)

    def settled_profile(self, index, port_time):
        for edge, position, _ in self.profile_log:
            if position == index and port_time - PROFILE_SETTLE < edge <= port_time:
                raise Ambiguous(f"hop at {port_time} to profile {index} written at {edge}")
        return self.profile_at(index, port_time - PROFILE_SETTLE)

    # one rising edge

    def step(self, inputs):
        self.edge += 1
        c = self.edge
        outputs = ChannelOutputs(self.dac_out.pop(c, None), self.rsp_out.pop(c, None),
                                 self.rb_out.pop(c, None), c not in self.unsettled)
        self.unsettled.discard(c)

        in_reset = self.reset_pending
        if inputs.rst_n is None:
            self.reset_pending = None
        else:
            self.reset_pending = 0 if inputs.rst_n else 1
        if in_reset is None:
            in_reset = 1
            self.apply_reset(c)
            self.unknown_words.update((c, c + 1))
            self.unsettled.update((c + 1, c + 2))
        elif in_reset:
            self.apply_reset(c)

        # nco and mixer
        self.last_hop = None
        if inputs.hop_strobe and not in_reset:
            self.nco.load(self.settled_profile(inputs.hop_profile, c))
            self.last_hop = inputs.hop_profile
        else:
            self.nco.advance()
        valid = bool(inputs.smp_valid) and not in_reset
        x = mix_word(inputs.smp_data, valid, self.nco.lane_phases())
        if in_reset:
            self.dropped.add(c)
        self.dropped.discard(c - LATENCY)

        # the corrector waits for commits that still reach this word
        self.pending[c] = (self.previous_x, x)
        self.previous_x = x

        # reference capture
        arm = bool(inputs.est_arm) and not in_reset
        trigger = bool(inputs.est_trigger) and not in_reset
        self.ring.present(c, pack_lanes(x), arm, trigger)

        # an estimator write lands after a register write of the same cycle, so it wins
        if not in_reset:
            self.snapshot = list(self.shadow)
            if inputs.reg_valid and inputs.reg_write:
                self.register_write(c, inputs.reg_addr, inputs.reg_wdata)
            if inputs.est_valid:
                self.estimator_request(c, inputs)
            if inputs.reg_valid and not inputs.reg_write:
                self.register_read(c, inputs.reg_addr)

        self.correct(c - COMMIT_REACH)
        self.tick_ring(c)
        return outputs

    def correct(self, port_time):
        if port_time not in self.pending:
            return
        previous, x = self.pending.pop(port_time)
        if port_time in self.unknown_words:
            self.unknown_words.discard(port_time)
            self.dac_out[port_time + LATENCY] = None
            return
        dac = correct_word(previous, x, self.coefficients_for(port_time), self.taps)
        self.dac_out[port_time + LATENCY] = pack_lanes(dac)

    def apply_reset(self, c):
        if any(edge > c for edge in self.rsp_out) or any(edge > c for edge in self.rb_out):
            if self.strict_reset:
                raise Ambiguous(f"reset at edge {c} meets a response in flight")
            self.rsp_out.clear()
            self.rb_out.clear()

        # words already inside the pipeline leave unspecified dac words
        for port_time in range(c - LATENCY + 1, c):
            if port_time not in self.dropped:
                self.dac_out[port_time + LATENCY] = None
                self.pending.pop(port_time, None)
        self.clear_configuration()
        self.nco.reset(Profile())
        self.ring.drop_in_flight()
        self.status_reads.clear()

    def schedule(self, table, edge, value):
        if edge in table:
            raise Ambiguous(f"two responses at edge {edge}")
        table[edge] = value

    def tick_ring(self, c):
        for tag, word in self.ring.tick(c):
            kind, half = tag
            if kind == "est":
                self.schedule(self.rb_out, c + 2, word)
            else:
                self.schedule(self.rsp_out, c + 2, (word >> (32 * half)) & 0xFFFF_FFFF)
        if c in self.status_reads:
            self.status_reads.pop(c)
            self.schedule(self.rsp_out, c + 2, self.ring.status())

    # register bus

    def register_write(self, c, address, data):
        if address == 0x002:
            if data & 1:
                self.ring.request_clear(c + 1)
        elif address == 0x010:
            self.commits.append((c, tuple(self.snapshot)))
        elif 0x020 <= address < 0x020 + self.ncoef:
            self.write_shadow(c, address - 0x020, data & 0xFFF)
        elif PROFILE_BASE <= address < PROFILE_BASE + 0x40:
            index = (address - PROFILE_BASE) >> 4
            field = address & 0xF
            profile = self.profiles[index]
            if field == 0:
                profile = Profile((profile.frequency & ~0xFFFF_FFFF) | data, profile.step,
                                  profile.modulus, profile.phase)
            elif field == 1:
                profile = Profile((profile.frequency & 0xFFFF_FFFF) | (data & 0xFFFF) << 32,
                                  profile.step, profile.modulus, profile.phase)
            elif field == 2:
                profile = Profile(profile.frequency, data, profile.modulus, profile.phase)
            elif field == 3:
                profile = Profile(profile.frequency, profile.step, data, profile.phase)
            elif field == 4:
                profile = Profile(profile.frequency, profile.step, profile.modulus,
                                  (profile.phase & ~0xFFFF_FFFF) | data)
            elif field == 5:
                profile = Profile(profile.frequency, profile.step, profile.modulus,
                                  (profile.phase & 0xFFFF_FFFF) | (data & 0xFFFF) << 32)
            else:
                return
            if self.last_hop == index:
                raise Ambiguous(f"profile {index} written at {c} by the hop of the same cycle")
            self.profiles[index] = profile
            self.profile_log.append((c, index, profile))

    def write_shadow(self, c, index, value):
        self.shadow[index] = coefficient(value)
        self.shadow_log.append((c, index, self.shadow[index]))

    def register_value(self, c, address):
        limit = c - 1 + self.timing.register_read_offset
        if address == 0x000:
            return CHANNEL_ID + self.taps
        if 0x020 <= address < 0x020 + self.ncoef:
            return sign_extend_32(self.shadow_at(address - 0x020, limit))
        if 0x030 <= address < 0x030 + self.ncoef:
            active = self.active_at(c - 1 - self.timing.active_visibility)
            return sign_extend_32(active[address - 0x030])
        if PROFILE_BASE <= address < PROFILE_BASE + 0x40:
            profile = self.profile_at((address - PROFILE_BASE) >> 4, limit)
            field = address & 0xF
            return {0: profile.frequency & 0xFFFF_FFFF, 1: profile.frequency >> 32,
                    2: profile.step, 3: profile.modulus, 4: profile.phase & 0xFFFF_FFFF,
                    5: profile.phase >> 32}.get(field, 0)
        return 0

    def register_read(self, c, address):
        if address == 0x001:
            self.status_reads[c + 1] = True
        elif RING_BASE <= address < RING_BASE + 0x800:
            offset = address - RING_BASE
            self.ring.request_register_read(c + 2, offset >> 1, ("reg", offset & 1))
        else:
            self.schedule(self.rsp_out, c + PLAIN_READ_DELAY, self.register_value(c, address))

    # estimator port

    def estimator_request(self, c, inputs):
        if inputs.est_op == 0:
            if inputs.est_addr < self.ncoef:
                self.write_shadow(c, inputs.est_addr, inputs.est_data & 0xFFF)
        elif inputs.est_op == 1:
            active = self.active_at(c - 1 - self.timing.active_visibility)
            value = active[inputs.est_addr] if inputs.est_addr < self.ncoef else 0
            self.schedule(self.rb_out, c + 3, sign_extend_64(value))
        elif inputs.est_op == 2:
            self.ring.request_estimator_read(c + 1, inputs.est_addr, ("est", 0))
