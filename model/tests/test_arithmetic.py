import math
import random

from model.channel import ChannelInputs, ChannelModel
from model.corrector import corrector_sum, correct_word, cube, square
from model.decoder import OP_READ, OP_WRITE, header, status_word
from model.block_sums import block_sums, edge_sum, update_shift
from model.estimator import Setting, accumulate, iteration_cycles, update
from model.fixed import pack_lanes, unpack_lanes
from model.mixer import mix
from model.nco import NcoLoop, Profile, derived_terms
from model.boundary import BELOW, CROSSED, KINDS, trajectory
from model.ring import CaptureRing
from model.scenario import TopScenario
from model.top import TopModel
from model.sincos import TABLE, sine_cosine, sine_quarter


# derived terms

def test_derived_terms_step_below_modulus():
    for step, modulus in ((0, 1), (1, 7), (12345, 100000), (0xFFFF_FFFE, 0xFFFF_FFFF)):
        terms = derived_terms(Profile(0x0123_4567_89AB, step, modulus, 0))
        for k in range(1, 5):
            q, r = divmod(k * step, modulus)
            assert terms.frequency[k - 1] == (k * 0x0123_4567_89AB + q) % 2**48
            assert terms.remainder[k - 1] == r
            assert terms.difference[k - 1] == r - modulus


def test_derived_terms_step_above_modulus():
    terms = derived_terms(Profile(100, 10, 3, 0))
    assert terms.frequency == (103, 203, 303, 403)
    assert terms.remainder == (1, 11, 21, 31)
    assert terms.difference == (-2, 8, 18, 28)


def test_derived_terms_zero_modulus():
    terms = derived_terms(Profile(5, 7, 0, 0))
    assert terms.frequency == (8, 13, 18, 23)
    assert terms.remainder == (7, 14, 21, 28)
    assert terms.difference == (7, 14, 21, 28)


def test_loop_remainder_stays_below_modulus():
    loop = NcoLoop()
    loop.load(Profile(0x10_0000_0000, 999, 1000, 0))
    for _ in range(3000):
        loop.advance()
        assert loop.remainder < 1000
    assert loop.phase == (3000 * 4 * 0x10_0000_0000 + (3000 * 4 * 999) // 1000) % 2**48


# sine and cosine

def test_sine_table_endpoints():
    assert TABLE[0] == 0
    assert TABLE[128] == 23170
    assert TABLE[256] == 32767
    assert sine_quarter(0) == 0
    assert sine_quarter(16384) == 32767
    assert sine_quarter(16383) == 32767


def test_sine_table_has_no_rounding_ties():
    for j in range(1, 256):
        value = 32767 * math.sin(math.pi / 2 * j / 256)
        assert abs(value - math.floor(value) - 0.5) > 1e-6


def test_quadrants():
    assert sine_cosine(0x0000) == (0, 32767)
    assert sine_cosine(0x4000) == (32767, 0)
    assert sine_cosine(0x8000) == (0, -32767)
    assert sine_cosine(0xC000) == (-32767, 0)
    assert sine_cosine(0x2000) == (23170, 23170)


# mixer

def test_mixer_corner_saturates_symmetrically():
    sine, cosine = sine_cosine(0x2000)
    assert (32767 * cosine + 32768 * sine + 2**14) >> 15 == 46339
    assert mix(32767, -32768, sine, cosine) == 32767
    assert mix(-32768, 32767, sine, cosine) == -32767
    assert mix(-32768, 0, 0, 32767) == -32767


# corrector

def test_corrector_guard_bits_at_full_scale():
    history = [32767] * 8
    assert square(32767) == 32766
    assert cube(32767) == 32765
    assert corrector_sum(history, 4, [2047] * 6, 3) == 229264
    assert correct_word(history[:4], history[4:], [2047] * 6, 3) == [32767] * 4


def test_corrector_largest_negative_sum():
    history = [-32767] * 8
    assert cube(-32767) == -32765
    assert corrector_sum(history, 4, [-2048] * 3 + [2047] * 3, 3) == -229312
    assert correct_word(history[:4], history[4:], [-2048] * 6, 3) == [-32768] * 4


# estimator

def test_estimator_update_saturates():
    setting = Setting()
    assert update([2047, -2048], [-10 * 2**19, 10 * 2**19], setting) == [2047, -2048]
    inverted = Setting(h_zero=-1024)
    assert update([2047, -2048], [10 * 2**19, -10 * 2**19], inverted) == [2047, -2048]
    assert update([0, 0], [10 * 2**19, -10 * 2**19], inverted) == [10, -10]


def test_estimator_rounding():
    setting = Setting(second_step=3, third_step=3)
    assert update([0, 0], [2**21, 2**21 - 1], setting) == [-1, 0]
    assert update([0, 0], [-2**21, -2**21 - 1], setting) == [0, 1]


def test_estimator_step_per_order():
    setting = Setting(second_step=2, third_step=3)
    assert update([0] * 6, [2**22] * 6, setting) == [-2, -2, -2, -1, -1, -1]


def test_block_sums_match_the_estimator():
    generator = random.Random(5)
    reference = [generator.randint(-32767, 32767) for _ in range(40)]
    feedback = [generator.randint(-32768, 32767) for _ in range(40)]
    setting = Setting(lane_shift=2, h_minus=-300, h_zero=200, h_plus=1500)
    assert block_sums(reference, feedback, 2, setting, 3) == accumulate(reference, feedback, setting, 3)


def test_edge_sums_round_up_and_down():
    setting = Setting(second_step=0, third_step=15)
    for quotient in (-5, 0, 7):
        sums = [edge_sum(quotient, update_shift(setting, 0, 1), True),
                edge_sum(quotient, update_shift(setting, 1, 1), False)]
        assert update([0, 0], sums, setting) == [-quotient - 1, -quotient]


def test_iteration_cycles():
    assert iteration_cycles(1024, 0) == 1072
    assert iteration_cycles(1024, 17) == 1055
    assert iteration_cycles(6, 3) == 51
    assert iteration_cycles(5, 3) == 1
    assert iteration_cycles(0, 0) == 1


# packets

def test_status_words():
    assert status_word(header(OP_WRITE, 0, 0x20, 6)) == (0x4005_0000, 0)
    assert status_word(header(0, 0, 0x20, 4)) == (0x0003_0001, 1)
    assert status_word(header(OP_READ, 7, 0, 5, reserved=2)) == (0xB804_0002, 2)
    assert status_word(header(OP_READ, 5, 1, 1, reserved=4)) == (0xA800_0003, 3)


# ring

def test_ring_wrap_overrun_and_arm_priority():
    ring = CaptureRing(write_delay=1)
    ring.present(0, 1, arm=True, trigger=True)
    ring.tick(1)
    assert ring.armed and not ring.frozen and ring.count == 1
    for c in range(1, 1024):
        ring.present(c, c, False, False)
        ring.tick(c + 1)
    assert ring.count == 1024 and not ring.overrun and ring.write_pointer == 0
    ring.present(1024, 1024, False, True)
    ring.tick(1025)
    assert ring.overrun and ring.frozen and ring.write_pointer == 1
    assert ring.status() == 0x0001_4007


def test_estimator_read_meeting_a_capture_waits_one_cycle():
    ring = CaptureRing(write_delay=1)
    for c in range(8):
        ring.present(c, 100 + c, arm=c == 0, trigger=False)
        ring.tick(c + 1)
    ring.request_estimator_read(9, 4, "same bank")
    ring.request_estimator_read(12, 2, "other bank")
    ring.present(8, 108, False, False)
    assert ring.tick(9) == []
    assert ring.tick(10) == [("same bank", 104)]
    ring.present(11, 111, False, False)
    assert ring.tick(12) == [("other bank", 102)]


def test_estimator_read_of_the_word_being_written():
    ring = CaptureRing(write_delay=1)
    ring.present(0, 7, arm=True, trigger=False)
    ring.request_estimator_read(1, 0, "own word")
    assert ring.tick(1) == []
    assert ring.tick(2) == [("own word", 7)]


# phases placed on a turn boundary

def test_boundary_kinds_place_one_lane():
    import random
    generator = random.Random(5)
    for kind in KINDS:
        for _ in range(20):
            profile = kind(generator)
            _, rows = trajectory(profile.frequency, profile.step, profile.modulus, 12)
            lanes = [(lane + profile.phase) % 2**48 for _, phases, _ in rows for lane in phases]
            assert CROSSED in lanes or BELOW in lanes


# top reset release

def release_edge(test_mode):
    s = TopScenario(60)
    s.reset(0, 32)
    model = TopModel(3, s.lines, test_mode=test_mode)
    for c in range(60):
        model.step()
        if not model.reset_pending and c >= 32:
            return c


def test_test_mode_bypasses_the_synchronizer():
    assert release_edge(False) == 32 + 3
    assert release_edge(True) == 32 + 1


# channel timing

def channel_run(lines):
    model = ChannelModel(3)
    return [model.step(inputs) for inputs in lines]


def test_latency_and_commit_timing():
    lines = [ChannelInputs(rst_n=c >= 4) for c in range(80)]
    impulse = pack_lanes([0, 0, 0, 0])
    lines[20].smp_valid = 1
    lines[20].smp_data = 20000
    for c in range(30, 60):
        lines[c].smp_valid = 1
        lines[c].smp_data = 30000
    lines[6] = ChannelInputs(rst_n=1, reg_valid=1, reg_write=1, reg_addr=0x023, reg_wdata=1000)
    lines[40] = ChannelInputs(rst_n=1, smp_valid=1, smp_data=30000, reg_valid=1, reg_write=1,
                              reg_addr=0x010)
    outputs = channel_run(lines)
    assert outputs[33].dac == impulse
    assert unpack_lanes(outputs[34].dac)[0] == (20000 * 32767 + 2**14) >> 15
    assert outputs[35].dac == impulse
    plain = (30000 * 32767 + 2**14) >> 15
    assert unpack_lanes(outputs[40 - 9 + 14].dac)[0] == plain
    assert unpack_lanes(outputs[40 - 8 + 14].dac)[0] > plain
