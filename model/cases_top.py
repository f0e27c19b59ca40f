import random
from dataclasses import replace

from . import registers as reg
from .block_sums import (basis_terms, block_sums, edge_sum, filtered, least_norm,
                         phase_zero_inputs, update_shift)
from .corrector import cube, square
from .boundary import WINDOW, boundary_rounds
from .decoder import OP_READ, OP_WRITE, header
from .estimator import Setting, iteration_cycles
from .feedback import FeedbackPath, feedback_words
from .harness import run_top
from .fixed import pack_lanes
from .params import CHANNELS, LATENCY
from .scenario import TopScenario
from .signals import Multitone, pack_complex, random_words
from .top import TopModel
from .timing import NOMINAL

CASES = {}
LAST_RUN = {}


def case(name):
    def register(function):
        CASES[name] = function
        return function
    return register


def signed12(value):
    return value & 0xFFF


def write_profile(scenario, channel, profile, frequency, step, modulus, phase):
    return scenario.write(channel, reg.profile_register(profile, 0),
                          reg.profile_words(frequency, step, modulus, phase))


def write_coefficients(scenario, channel, values, commit=True):
    scenario.write(channel, reg.SHADOW, [signed12(v) for v in values])
    if commit:
        scenario.write(channel, reg.COMMIT, [1])
    return scenario


def estimator_setting(scenario, channel, word_offset, lane_shift, h_minus, h_zero, h_plus,
                      second_step, third_step):
    return scenario.write(reg.ESTIMATOR, reg.EST_CHANNEL,
                          [channel, word_offset | lane_shift << 16, signed12(h_minus),
                           signed12(h_zero), signed12(h_plus), second_step | third_step << 4])


def finish(scenario, taps, info, feedback=None, fixed_ring_delay=False, test_mode=False):
    if scenario.cursor > len(scenario):
        raise ValueError(f"case needs {scenario.cursor} cycles, has {len(scenario)}")
    if feedback is not None:
        channel, path, start, stop = feedback
        # the feedback is derived from the channel's own dac words, which do not depend on it
        for _ in range(2):
            model = TopModel(taps, scenario.lines, NOMINAL, test_mode)
            dac, _ = model.run()
            words = feedback_words(path, [row[channel] for row in dac])
            scenario.feedback(start, stop, lambda c: words[c])
    stim, expect, responses, model, merged = run_top(taps, scenario.lines, fixed_ring_delay,
                                                     test_mode)
    LAST_RUN["model"] = model
    info = dict(info)
    info.setdefault("latency_cycles", LATENCY)
    iterations = model.estimator.iterations
    if iterations:
        info["lms_iteration_cycles"] = " ".join(str(it["cycles"]) for it in iterations)
        info["lms_iterations"] = "; ".join(
            f"channel {it['setting'].channel} V {it['valid_words']} wo {it['setting'].word_offset} "
            f"ls {it['setting'].lane_shift} active {it['active']} shadow {it['result']}"
            for it in iterations)
    return stim, expect, responses, info


@case("top_workload")
def workload(taps):
    n = 2 * taps
    cycles = 3300
    s = TopScenario(cycles)
    s.reset(0, 32)
    first = 36
    sources = [Multitone(100 + k, 22000).word for k in range(4)]
    s.all_samples(first, cycles, sources)

    # profiles on every channel
    s.at(first)
    for k in range(4):
        for p in range(4):
            frequency = (0x0400_0000_0000 * (p + 1) + 0x0011_1111_1111 * k) & 0xFFFF_FFFF_FFFF
            write_profile(s, k, p, frequency, 1 + 37 * p + k, 1000 + 3 * p + k, 0x1000_0000_0000 * (4 * k + p))
    configured = s.cursor

    # hops on every channel at several cycle positions
    for k in range(4):
        s.hop(k, configured + 32 + k, 1)
        s.hop(k, configured + 60, 2)
        s.hop(k, configured + 61 + 3 * k, 3)
    for c in range(configured + 100, cycles - 40, 97):
        for k in range(4):
            s.hop(k, c + 5 * k, (c // 97 + k) % 4)

    # coefficients, estimator setting and arm
    s.at(configured + 10)
    start_values = [[40, -30, 12, -60, 25, -8][:n], [-20, 15, 0, 33, -12, 5][:n],
                    [30, -10, 5, -45, 12, -6][:n], [0, 0, 0, 0, 0, 0][:n]]
    for k in range(4):
        write_coefficients(s, k, start_values[k])
    estimator_setting(s, 2, 17, 2, 261, 609, 0, 5, 2)
    arm_edge = s.cursor
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    armed = arm_edge + 1 + 16

    # trigger once the rings have wrapped, then one iteration on channel 2
    trigger_edge = armed + 1100 - 8
    s.trigger(trigger_edge)
    start_edge = trigger_edge + 40
    s.at(start_edge).write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START])
    busy_end = start_edge + 1 + 4 + iteration_cycles(1024, 17) + 16

    # traffic on the other channels while the iteration runs
    s.at(start_edge + 200)
    write_coefficients(s, 0, [60, -40, 20, -70, 30, -10][:n])
    write_coefficients(s, 1, [-25, 10, 4, 40, -15, 6][:n])
    s.at(start_edge + 600).read(reg.TOP, reg.TOP_ID)

    # read back the iteration, then commit its coefficients
    s.at(busy_end)
    s.read(reg.ESTIMATOR, reg.EST_STATUS)
    s.read(2, reg.SHADOW, n)
    s.write(2, reg.COMMIT, [1]).idle(24)
    s.read(2, reg.ACTIVE, n)
    s.read(reg.ESTIMATOR, reg.FB_STATUS, 2)
    s.read(2, reg.RING_STATUS)
    s.read(reg.ESTIMATOR, reg.ring_register(5, 0), 2)
    s.read(2, reg.ring_register(5, 0), 2)
    if s.cursor > cycles - 20:
        raise ValueError(f"workload needs {s.cursor} cycles")

    path = FeedbackPath(0.85, 14, 0.3, second=(0.004, 0.001), third=(-0.012, 0.002))
    return finish(s, taps, {
        "tests": "sustained workload: four channels at four samples per cycle, hops on every "
                 "channel, coefficient writes and commits, arm, trigger, one block-LMS iteration "
                 "on channel 2 against a feedback stream with gain 0.85, a 0.3-sample delay and "
                 "second- and third-order images, read-back of shadow coefficients and status",
        "samples_per_cycle": 4,
        "full_rate_window": f"{first + LATENCY} {cycles - 1}",
        "feedback_path": "gain 0.85, delay 14 + 0.3 samples after the DAC pins, "
                         "images a2 (0.004, 0.001) a3 (-0.012, 0.002)",
    }, feedback=(2, path, 0, cycles))


def corner_words():
    return [
        pack_complex([(32767, -32768), (-32768, 32767), (-32768, -32768), (32767, 32767)]),
        pack_complex([(0, -32768), (-32768, 0), (32767, 0), (0, 32767)]),
        pack_complex([(32767, -32768)] * 4),
        pack_complex([(-32768, 32767)] * 4),
    ]


@case("top_corners")
def corners(taps):
    n = 2 * taps
    cycles = 900
    s = TopScenario(cycles)
    s.reset(0, 32)
    first = 36
    words = corner_words()
    for k in range(4):
        s.samples(k, first, cycles, lambda c, k=k: words[(c // 37 + k) % 4])

    # fixed angles at 45, 135, 225 and 315 degrees, one per profile
    s.at(first)
    for k in range(4):
        for p in range(4):
            write_profile(s, k, p, 0, 0, 1, (0x2000 + 0x4000 * p) << 32)
    ready = s.cursor + 32
    for k in range(4):
        for j in range(8):
            s.hop(k, ready + 60 * j + 7 * k, (j + k) % 4)

    # coefficients at the limits: guard bits and requantizer saturation
    limits = [[2047] * n, [-2048] * n, [2047] * taps + [-2048] * taps, [-2048] * taps + [2047] * taps]
    s.at(ready + 100)
    for k in range(4):
        write_coefficients(s, k, limits[k])
    s.at(ready + 300)
    for k in range(4):
        write_coefficients(s, k, limits[(k + 1) % 4])

    # invalid words between full-scale words
    for c in range(ready + 150, cycles, 11):
        for k in range(4):
            s.lines[c].smp_valid[k] = 0
            s.lines[c].smp_data[k] = 0
    return finish(s, taps, {"tests": "full-scale corner samples at 45, 135, 225 and 315 degrees "
                                     "on all channels, mixer symmetric saturation, corrector guard "
                                     "bits and requantizer saturation with coefficients at the "
                                     "limits, invalid words between full-scale words"})


@case("top_hops")
def hops(taps):
    cycles = 2850
    s = TopScenario(cycles)
    s.reset(0, 32)
    first = 36
    for k in range(4):
        s.samples(k, first, cycles, Multitone(200 + k, 26000).word)

    # first word after reset runs at phase 0 with no hop
    s.at(first)
    for k in range(4):
        for p in range(4):
            write_profile(s, k, p, (0x0123_4567_89AB * (p + 1) + 0x0F0F_0F0F * k) & 0xFFFF_FFFF_FFFF,
                          7 * p + 3, 11 + 13 * p + k, 0x2000_0000_0000 * p)
    last = s.cursor - 1

    # hops exactly 32 cycles after the last word, one channel a cycle later than the next
    for k in range(4):
        s.hop(k, last + 32 + k, 1 + k % 3)

    # hops on every cycle for sixteen cycles, at a different profile order per channel
    base = last + 80
    for j in range(16):
        for k in range(4):
            s.hop(k, base + j, (j + k) % 4)

    # hops on every cycle of a packet that writes another profile of the same channel
    s.at(base + 40)
    start = s.cursor
    write_profile(s, 0, 3, 0x0800_0000_0000, 1, 3, 0x4000_0000_0000)
    for c in range(start, s.cursor):
        s.hop(0, c, c % 3)

    # a write to the running profile waits for the next hop (R4), also with A >= B and B = 0
    s.at(base + 100)
    for k in range(4):
        s.hop(k, base + 90 + k, 2)
    for k in range(4):
        write_profile(s, k, 2, 0x0100_0000_0000 + k, [5, 0xFFFF_FFFF, 7, 1000][k],
                      [9, 10, 0, 1000][k], 0x8000_0000_0000)
    written = s.cursor - 1
    for k in range(4):
        s.hop(k, written + 40 + 3 * k, 2)
        s.hop(k, written + 200 + k, 3)
        s.hop(k, written + 201 + k, 2)
    s.at(written + 300)
    for k in range(4):
        s.read(k, reg.profile_register(2, 0), 7)

    # every profile of every channel in turn with one lane placed one count from a turn
    # boundary, so a carry, quotient or wrap that is off by one moves that lane's angle
    start = s.cursor + 8
    full_scale = pack_complex([(32767, 0)] * 4)
    for k in range(4):
        s.samples(k, start, cycles, lambda c: full_scale)
    rounds = [boundary_rounds(220 + k, 6) for k in range(4)]
    s.at(start)
    for r in range(6):
        for p in range(4):
            for k in range(4):
                profile = rounds[k][r][p]
                write_profile(s, k, p, profile.frequency, profile.step, profile.modulus,
                              profile.phase)
        first_hop = s.cursor - 1 + 32
        for p in range(4):
            for k in range(4):
                s.hop(k, first_hop + WINDOW * p, p)
        s.at(first_hop + WINDOW * 3 + 1)
    for k in range(4):
        s.hop(k, s.cursor + WINDOW, 0)
    return finish(s, taps, {"tests": "first word after reset without a hop, hops 32 cycles after "
                                     "the profile write, hops on every cycle on all channels, hops "
                                     "during a packet to another profile, a write to the running "
                                     "profile taking effect only at the next hop, A >= B and B = 0, "
                                     "hops to every profile of every channel with lane phases one "
                                     "count from a turn boundary for quotients, lane carries and "
                                     "wraps decided by a sum of 0 or -1"})


def random_feedback(seed):
    words = random_words(seed)
    return lambda c: words(c) & 0xFFFF_FFFF_FFFF_FFFF


def ring_words(address, count):
    return reg.ring_register(address, 0), 2 * count


@case("top_ring")
def ring(taps):
    cycles = 5700
    s = TopScenario(cycles)
    s.reset(0, 32)
    first = 36
    for k in range(4):
        s.samples(k, first, cycles, Multitone(300 + k, 28000).word)
    s.feedback(first, cycles, random_feedback(310))

    s.at(first)
    s.read(0, reg.RING_STATUS).read(reg.ESTIMATOR, reg.FB_STATUS, 2)

    # partial capture with register reads of old words while the capture runs
    arm = s.cursor
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    armed = arm + 1 + 16
    s.at(armed + 300).read(3, *ring_words(10, 4)).read(reg.ESTIMATOR, *ring_words(20, 2))
    trigger = s.cursor + 10
    s.trigger(trigger)
    newest = trigger + 8 - armed
    s.at(trigger + 40)
    for k in range(4):
        s.read(k, reg.RING_STATUS)
    s.read(reg.ESTIMATOR, reg.FB_STATUS, 2)
    s.read(1, *ring_words(newest - 1, 2)).read(1, *ring_words(0, 1))
    s.read(reg.ESTIMATOR, *ring_words(newest - 1, 2))

    # re-arm in the port time of a trigger: the arm wins and the rings keep capturing
    arm = s.cursor
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    armed = arm + 1 + 16
    s.trigger(armed - 8)

    # register reads of every ring while it captures, each meeting capture writes
    s.at(armed + 100)
    for k in range(4):
        s.read(k, *ring_words(50 + 10 * k, 2))
    s.read(reg.ESTIMATOR, *ring_words(90, 2))

    # wrap with overrun, a short gap in the feedback valid, then freeze
    s.feedback_gap(armed + 700, armed + 703)

    # single reads of channel 2's ring at its capture point after the wrap: the word written one
    # edge before the read reaches the SRAM, its own word written at that edge, the next word and
    # an older word of the bank being written (a header accepted at t sees port times up to t-2)
    s.at(armed + 1030)
    for offset, half in ((-3, 0), (-2, 1), (-1, 0), (-6, 1)):
        address = (s.cursor + offset - armed) % 1024
        s.read(2, reg.ring_register(address, half))

    s.trigger(armed + 1200 - 8)
    oldest = 1201 % 1024
    s.at(armed + 1230)
    for k in range(4):
        s.read(k, reg.RING_STATUS)
    s.read(reg.ESTIMATOR, reg.FB_STATUS, 2)
    s.write(0, reg.RING_CLEAR, [1]).write(2, reg.RING_CLEAR, [1])
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.CLEAR_FB_OVERRUN]).idle(8)
    for k in range(4):
        s.read(k, reg.RING_STATUS)
    s.read(reg.ESTIMATOR, reg.FB_STATUS)
    s.read(0, *ring_words(175, 4)).read(reg.ESTIMATOR, *ring_words(175, 4))

    # the oldest word of each bank in every ring: a stuck address bit returns a later word
    for k in range(4):
        s.read(k, *ring_words(oldest, 4))
    s.read(reg.ESTIMATOR, *ring_words(oldest, 4))

    return finish(s, taps, {"tests": "ring arm, partial capture and freeze on all rings, register "
                                     "reads colliding with capture writes, re-arm in the port time "
                                     "of a trigger (arm wins), register reads of every ring while "
                                     "it captures, single reads of a channel ring at its capture "
                                     "point after the wrap (the word written an edge before, its "
                                     "own word, the next word and a word of the bank being written), "
                                     "wrap, count saturation, overrun, clear while frozen, feedback "
                                     "valid gap, the oldest word of every bank of every ring after "
                                     "a wrap"})


@case("top_overrun")
def overrun(taps):
    cycles = 1500
    s = TopScenario(cycles)
    s.reset(0, 32)
    first = 36
    for k in range(4):
        s.samples(k, first, cycles, Multitone(400 + k, 20000).word)
    s.feedback(first, cycles, random_feedback(410))

    # a clear while a full ring captures is undone by the next write
    s.at(first)
    arm = s.cursor
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    armed = arm + 1 + 16
    s.at(armed + 1100).write(3, reg.RING_CLEAR, [1])
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.CLEAR_FB_OVERRUN])
    s.write(1, reg.RING_CLEAR, [0])
    trigger = s.cursor + 20
    s.trigger(trigger)
    s.at(trigger + 40)
    for k in range(4):
        s.read(k, reg.RING_STATUS)
    s.read(reg.ESTIMATOR, reg.FB_STATUS, 2)
    return finish(s, taps, {"tests": "overrun cleared while a full ring captures is set again by "
                                     "the next write; a clear write with bit 0 low changes nothing"})


@case("top_iteration")
def iteration(taps):
    n = 2 * taps
    cycles = 6450
    s = TopScenario(cycles)
    s.reset(0, 32)
    first = 36
    for k in range(4):
        s.samples(k, first, cycles, Multitone(500 + k, 24000).word)
    s.at(first)
    for k in range(4):
        write_profile(s, k, 0, 0x2AAA_AAAA_AAAB + 0x0101_0101 * k, 0, 1, 0)
    for k in range(4):
        s.hop(k, s.cursor + 32, 0)
    s.idle(40)
    write_coefficients(s, 1, [20, -10, 5, -30, 10, -5][:n])

    # an empty block reports an error in one cycle and writes nothing
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START]).idle(20)
    s.read(reg.ESTIMATOR, reg.EST_STATUS)

    # the smallest block: V = 6 words with word offset 3
    estimator_setting(s, 1, 3, 1, 261, 609, 0, 5, 2)
    arm = s.cursor
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    armed = arm + 1 + 16
    s.trigger(armed + 5 - 8)
    s.at(armed + 40).write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START])
    s.read(reg.ESTIMATOR, *ring_words(2, 1), wait=60)
    s.read(reg.ESTIMATOR, reg.EST_STATUS).read(reg.ESTIMATOR, reg.FB_VALID_WORDS)
    s.read(1, reg.SHADOW, n)

    # the same frozen block on every other channel
    for channel in (3, 0, 2):
        s.write(reg.ESTIMATOR, reg.EST_CHANNEL, [channel])
        s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START]).idle(4 + iteration_cycles(6, 3) + 16)
        s.read(reg.ESTIMATOR, reg.EST_STATUS).read(channel, reg.SHADOW, n)
    s.write(reg.ESTIMATOR, reg.EST_CHANNEL, [1])

    # the longest block, V = 1024 and word offset 0, with an arm, a start and a ring read
    # issued while it runs
    estimator_setting(s, 1, 0, 0, 261, 609, 0, 6, 3)
    arm = s.cursor
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    armed = arm + 1 + 16
    trigger = armed + 1100 - 8
    s.trigger(trigger)
    start = trigger + 40
    s.at(start).write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START])
    s.at(start + 100).write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START])
    s.write(3, reg.COMMIT, [1])
    s.at(start + 200).read(1, *ring_words(600, 1), wait=1100)
    s.read(reg.ESTIMATOR, reg.EST_STATUS)
    s.read(1, reg.SHADOW, n)
    s.write(1, reg.COMMIT, [1])

    # the held arm restarted the rings over the words of the full capture; a trigger about
    # 560 words later leaves both rings partly refilled, and a one-word gap in fb_valid
    # shortens the block to 400 valid words, with inverted feedback (h_0 < 0)
    estimator_setting(s, 1, 17, 2, -261, -609, 0, 6, 3)
    second = start + 4 + iteration_cycles(1024, 0) + 560
    s.feedback_gap(second + 8 - 400, second + 8 - 399)
    s.trigger(second)
    s.at(second + 40).write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START])
    s.at(second + 40 + 4 + iteration_cycles(400, 17) + 20)
    s.read(reg.ESTIMATOR, reg.EST_STATUS).read(reg.ESTIMATOR, reg.FB_VALID_WORDS)
    s.read(1, reg.SHADOW, n)

    positive = FeedbackPath(0.85, 14, 0.3, second=(0.004, 0.001), third=(-0.012, 0.002))
    negative = FeedbackPath(-0.85, 14, 0.3, second=(0.004, 0.001), third=(-0.012, 0.002))
    split = start + 1100

    class Switched:
        def analog(self, dac):
            return positive.analog(dac)

        def receive(self, analog):
            low = positive.receive(analog)
            high = negative.receive(analog)
            return low[:4 * split] + high[4 * split:]

    return finish(s, taps, {
        "tests": "block-LMS iterations: empty block (error, one cycle), the smallest block "
                 "(V = 6, word offset 3) with a feedback ring read waiting behind it, repeated on "
                 "every channel, the longest block (V = 1024, word offset 0) with an arm, a start, "
                 "a commit of another channel and a channel ring read issued while it runs, and a "
                 "block of 400 gap-free words after a one-word fb_valid gap, in rings re-armed "
                 "over a full capture and frozen about 560 words later, with inverted feedback "
                 "gain (h_0 < 0)",
        "feedback_path": "gain 0.85 (then -0.85 from the second capture on), delay 14 + 0.3 "
                         "samples, images a2 (0.004, 0.001) a3 (-0.012, 0.002)",
    }, feedback=(1, Switched(), first, cycles))


@case("top_rounding")
def rounding(taps):
    n = 2 * taps
    generator = random.Random(800)
    cycles = 2000
    s = TopScenario(cycles)
    s.reset(0, 32)
    first = 36
    inputs = phase_zero_inputs()

    # one frozen capture, read by an iteration on every channel at the largest step
    body_words = 64
    zone_words = 4
    word_offset = 2
    valid_words = body_words + CHANNELS * zone_words + word_offset + 2
    pair_settings = [
        Setting(word_offset=word_offset, lane_shift=1, h_minus=-300, h_zero=200, h_plus=1500),
        Setting(word_offset=word_offset, lane_shift=3, h_minus=400, h_zero=-150, h_plus=-2000),
    ]
    settings = [replace(pair_settings[k // 2], channel=k) for k in range(CHANNELS)]

    # reference samples: the pairs of channels 0, 1 and 2, 3 share a body of full-scale values
    # and values whose square or cube lies just beside a rounding step
    near_square = [x for x in inputs if abs(x * x % 32768 - 16384) < 256]
    near_cube = [x for x in inputs if abs(square(x) * x % 32768 - 16384) < 64]
    length = 4 * valid_words
    body_end = 4 * (body_words + 1)
    reference = [[0] * length for _ in range(CHANNELS)]
    for pair in range(2):
        for t in range(body_end):
            kind = generator.random()
            if kind < 0.4:
                x = generator.randint(-32767, 32766)
            elif kind < 0.7:
                x = generator.choice(near_square)
            else:
                x = generator.choice(near_cube)
            reference[2 * pair][t] = reference[2 * pair + 1][t] = x

    # a zone of pulses per channel, silent on the others: x = 8192, -8192, 1024 and 150 a
    # memory span apart, so that the feedback beside each pulse moves one square and one cube sum
    pulses = [8192, -8192, 1024, 150]
    if (any(x not in inputs for x in pulses) or square(pulses[1]) != square(pulses[0])
            or cube(pulses[1]) != -cube(pulses[0]) or cube(pulses[2]) != 1
            or square(pulses[3]) != 1 or cube(pulses[3]) != 0):
        raise ValueError("the pulses do not give the basis terms that the zones rely on")
    spacing = max(taps, 3)
    zones = []
    for k in range(CHANNELS):
        start = body_end + 4 * zone_words * k
        positions = [start + 4 + spacing * j for j in range(len(pulses))]
        for position, x in zip(positions, pulses):
            reference[k][position] = x
        zones.append(positions)

    offsets = [4 * st.word_offset + st.lane_shift for st in settings]
    block = range(4, 4 * (valid_words - word_offset) - 4)
    feedback = [generator.randint(-24000, 24000) for _ in range(length)]

    def sums(k):
        return block_sums(reference[k][:block.stop + 4], feedback, offsets[k], settings[k], taps)

    # feedback of the body: the smallest change that brings every pair's sums near the middle
    # of a rounding step, quotients from -900 to 900; a sample that reaches a limit of the
    # feedback range is left out of the next round
    quotients = [[generator.randint(-900, 900) for _ in range(n)] for _ in range(2)]
    limited = set()
    for _ in range(6):
        rows, residuals = [], []
        for pair in range(2):
            k = 2 * pair
            current = sums(k)
            for index in range(n):
                row = {}
                for t in range(4, body_end):
                    if t + offsets[k] not in limited:
                        row[t + offsets[k]] = basis_terms(reference[k], t, taps)[index]
                rows.append(row)
                shift = update_shift(settings[k], index, taps)
                residuals.append((quotients[pair][index] << shift) + (1 << (shift - 1)) - current[index])
        for j, change in least_norm(rows, residuals).items():
            feedback[j] += round(change)
            if not -32768 <= feedback[j] <= 32767:
                feedback[j] = min(max(feedback[j], -32768), 32767)
                limited.add(j)

    # feedback beside the pulses: each channel's sums exactly on a rounding step, rounding up
    # and down alternately by index, and the other way round on the second channel of a pair
    big_square, big_cube = square(pulses[0]), cube(pulses[0])
    targets = []
    for k in range(CHANNELS):
        knobs = [position + m + offsets[k] for position in zones[k] for m in range(taps)]
        for j in knobs:
            feedback[j] = filtered(reference[k], j - offsets[k], settings[k])
            for other in range(CHANNELS):
                t = j - offsets[other]
                if other != k and t in block and any(basis_terms(reference[other], t, taps)):
                    raise ValueError(f"feedback sample {j} of channel {k} reaches channel {other}")
        current = sums(k)
        wanted = []
        for index in range(n):
            shift = update_shift(settings[k], index, taps)
            wanted.append(edge_sum(quotients[k // 2][index], shift, (k + index) % 2 == 0))
        for m in range(taps):
            squares = wanted[m] - current[m]
            cubes = wanted[taps + m] - current[taps + m]
            difference = round(cubes / big_cube)
            total = round(squares / big_square)
            if (total - difference) % 2:
                total += 1 if squares / big_square > total else -1
            errors = [(total + difference) // 2, (total - difference) // 2]
            cubes -= big_cube * difference
            errors.append(cubes)
            errors.append(squares - big_square * total - square(pulses[2]) * cubes)
            for position, error in zip(zones[k], errors):
                t = position + m
                value = error + filtered(reference[k], t, settings[k])
                if not -32768 <= value <= 32767:
                    raise ValueError(f"channel {k} needs feedback {value} at sample {t}")
                feedback[t + offsets[k]] = value
        targets.append(wanted)
    for k in range(CHANNELS):
        if sums(k) != targets[k]:
            raise ValueError(f"channel {k} sums {sums(k)} miss the rounding steps {targets[k]}")

    # coefficients, estimator setting and arm
    active = [[generator.randint(-900, 900) for _ in range(n)] for _ in range(CHANNELS)]
    s.at(first)
    for k in range(CHANNELS):
        write_coefficients(s, k, active[k])
    st = settings[0]
    estimator_setting(s, 0, st.word_offset, st.lane_shift, st.h_minus, st.h_zero, st.h_plus, 0, 0)
    arm_edge = s.cursor
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    armed = arm_edge + 1 + 16

    # samples at phase 0 with random Q, which the mixer ignores there
    def sample_word(k, c):
        t = 4 * (c - armed)
        if 0 <= t < length:
            values = reference[k][t:t + 4]
        else:
            values = [generator.randint(-32767, 32766) for _ in range(4)]
        return pack_complex([(inputs[x], generator.randint(-32768, 32767)) for x in values])

    for k in range(CHANNELS):
        words = [sample_word(k, c) for c in range(cycles)]
        s.samples(k, first, cycles, lambda c, words=words: words[c])
    outside = random_feedback(810)
    s.feedback(first, cycles,
               lambda c: pack_lanes(feedback[4 * (c - armed):4 * (c - armed) + 4])
               if 0 <= c - armed < valid_words else outside(c))
    trigger = armed + valid_words - 1 - 8
    s.trigger(trigger)

    # one iteration a channel, each followed by its status and every written coefficient
    s.at(trigger + 40)
    for k in range(CHANNELS):
        if k == 2:
            st = settings[2]
            estimator_setting(s, 2, st.word_offset, st.lane_shift, st.h_minus, st.h_zero, st.h_plus,
                              0, 0)
        elif k:
            s.write(reg.ESTIMATOR, reg.EST_CHANNEL, [k])
        s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START])
        s.idle(4 + iteration_cycles(valid_words, word_offset) + 16)
        s.read(reg.ESTIMATOR, reg.EST_STATUS).read(k, reg.SHADOW, n)

    # a write to address 0x001 of another target leaves the estimator idle
    s.write(reg.TOP, reg.SCRATCH, [0x0000_0003]).read(reg.ESTIMATOR, reg.EST_STATUS)

    # a start while an arm is on its way to the rings is refused
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM]).write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START])
    s.idle(16).read(reg.ESTIMATOR, reg.EST_STATUS)

    result = finish(s, taps, {
        "tests": "block-LMS updates at the largest step (exponents 0) on every channel from one "
                 "frozen capture, with each block sum placed exactly on a rounding step of its "
                 "update, rounding up on one channel of a pair and down on the other; reference "
                 "samples at full scale and beside the rounding steps of their square and cube, "
                 "errors of up to about 90,000, lane shifts 1 and 3, every filter tap in use "
                 "(bit 10 of h_p1 set on channels 0 and 1), inverted feedback gain on channels "
                 "2 and 3, every written "
                 "coefficient read back, a write to address 0x001 of the top that leaves the "
                 "estimator idle, and a start refused while an arm is on its way",
        "rounding": "sums of channels 0 and 2 round up at even indices and down at odd ones, "
                    "channels 1 and 3 the other way round",
    })
    seen = [it["sums"] for it in LAST_RUN["model"].estimator.iterations]
    if seen != targets:
        raise ValueError(f"the model's block sums {seen} are not the planned {targets}")
    return result


@case("top_packets")
def packets(taps):
    cycles = 6700
    s = TopScenario(cycles)
    s.reset(0, 32)
    first = 36
    for k in range(4):
        s.samples(k, first, cycles, Multitone(600 + k, 15000).word)

    # well-formed accesses of every target, with estimator reset values first
    s.at(first)
    s.read(reg.TOP, reg.TOP_ID, 2).read(reg.ESTIMATOR, reg.EST_ID, 11)
    s.write(reg.TOP, reg.SCRATCH, [0xA5A5_5A5A]).read(reg.TOP, reg.SCRATCH)
    estimator_setting(s, 3, 0x3FF, 3, -1, -2048, 2047, 15, 10)
    s.read(reg.ESTIMATOR, reg.EST_CHANNEL, 6)

    # invalid op codes are consumed alone, the next word is a header
    s.words([header(0, 0, 0x0020, 4), header(3, 2, 0x0100, 2)])
    s.write(0, reg.SHADOW, [0x7FF, 0x800])
    s.words([header(3, 7, 0x1234, 256, reserved=7)])
    s.read(0, reg.SHADOW, 2)

    # invalid targets: write data is consumed and dropped, a read returns no data
    s.words([header(OP_WRITE, 6, reg.SCRATCH, 3), 1, 2, 3])
    s.words([header(OP_READ, 7, reg.SCRATCH, 5)]).idle(60)
    s.read(reg.TOP, reg.SCRATCH)

    # reserved bits set
    s.words([header(OP_WRITE, reg.TOP, reg.SCRATCH, 2, reserved=1), 0x1111_1111, 0x2222_2222])
    s.words([header(OP_READ, reg.TOP, reg.SCRATCH, 1, reserved=4)]).idle(60)
    s.read(reg.TOP, reg.SCRATCH)

    # unmapped addresses read 0 and ignore writes, read-only registers ignore writes
    s.write(0, 0x0003, [0xFFFF_FFFF]).write(0, reg.CH_ID, [0]).write(reg.ESTIMATOR, 0x000B, [7])
    s.write(1, reg.profile_register(0, 7), [0x55]).write(reg.TOP, reg.TOP_ID, [0])
    s.read(0, 0x0003).read(0, reg.CH_ID).read(reg.ESTIMATOR, 0x000B).read(1, reg.profile_register(0, 7))
    s.read(reg.TOP, 0x0002).read(reg.TOP, reg.TOP_ID).read(0, reg.COMMIT).read(0, reg.RING_CLEAR)
    s.read(reg.ESTIMATOR, reg.EST_CTRL).read(0, reg.SHADOW + 2 * taps, 2)

    # the longest write, 256 words from address 0 of the top
    s.write(reg.TOP, 0x0000, [0x0100_0000 + k for k in range(256)])
    s.read(reg.TOP, reg.TOP_ID, 3)

    # back-pressure: two status words waiting stop the input lane
    hold = s.cursor + 4
    for c in range(hold, hold + 120):
        s.lines[c].cfg_out_ready = 0
    s.at(hold).write(reg.TOP, reg.SCRATCH, [0x1234_5678]).write(2, reg.SHADOW, [0x123])
    for c in range(s.cursor + 16, hold + 118):
        s.lines[c].check_in_ready_low = 1
    s.at(hold + 140).read(reg.TOP, reg.SCRATCH).read(2, reg.SHADOW)

    # a read drained at half rate, and a read held behind a stalled output lane
    start = s.cursor
    for c in range(start, start + 400):
        s.lines[c].cfg_out_ready = c & 1
    s.read(1, reg.profile_register(0, 0), 8, wait=200)
    stall = s.cursor
    for c in range(stall, stall + 80):
        s.lines[c].cfg_out_ready = 0
    s.read(reg.TOP, reg.TOP_ID, 2, wait=80)
    for c in range(stall + 3, stall + 78):
        s.lines[c].check_in_ready_low = 1
    s.write(reg.TOP, reg.SCRATCH, [0xFEED_0001]).read(reg.TOP, reg.SCRATCH)

    # reads held by a full output queue and drained by single ready pulses, so that a word
    # leaves the queue in the cycle in which the next one enters it, at every distance
    for k in range(4):
        for p in range(4):
            base = 0x0101_0101 * (4 * k + p + 1)
            write_profile(s, k, p, (base << 16 | base) & 0xFFFF_FFFF_FFFF, base ^ 0x0F0F_0F0F,
                          base ^ 0x00FF_00FF, (base << 8 | base) & 0xFFFF_FFFF_FFFF)
    for gap in range(2, 18):
        start = s.cursor + 4
        for c in range(start, start + 64):
            s.lines[c].cfg_out_ready = 0
        for c in (start + 40, start + 41, start + 41 + gap):
            s.lines[c].cfg_out_ready = 1
        s.at(start).read(gap % 4, reg.profile_register(gap // 4 % 4, 0), 4, wait=64)
    return finish(s, taps, {
        "tests": "packets to every target, invalid op codes, invalid targets, reserved bits, "
                 "unmapped and write-only addresses, the longest write, back-pressure on cfg_out, "
                 "reads drained by single ready pulses at every distance",
        "exact": "cfg_out words and their order, DAC words, cfg_in_ready low where marked; "
                 "the timing of cfg_out words is not checked",
    })


@case("top_resets")
def resets(taps, test_mode=False):
    n = 2 * taps
    cycles = 2000
    s = TopScenario(cycles)
    s.reset(0, 32)

    # the first transfer is taken at t0 + 4, or t0 + 2 with the synchronizers bypassed
    release = 2 if test_mode else 4
    first = 32 + release
    for k in range(4):
        s.samples(k, 0, cycles, Multitone(700 + k, 25000).word)
    s.feedback(0, cycles, random_feedback(710))
    for c in range(3, first):
        s.lines[c].check_in_ready_low = 1

    # first cycle after the power-up reset: a packet, samples and a hop
    s.hop(3, first, 2)
    s.at(first).write(reg.TOP, reg.SCRATCH, [0x0BAD_F00D])
    for k in range(4):
        write_profile(s, k, 1, 0x0555_5555_5555 + k, 3, 7, 0x1000_0000_0000 * k)
    write_coefficients(s, 0, [100, -100, 50, -50, 25, -25][:n])
    s.write(reg.ESTIMATOR, reg.EST_H_0, [0x200])
    for k in range(4):
        s.hop(k, s.cursor + 32, 1)
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.ARM])
    s.trigger(s.cursor + 200)
    s.at(s.cursor + 240).write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START])
    running = s.cursor

    # reset of clk_tx alone, at minimum length, during an iteration and a packet
    s.at(running + 100).words([header(OP_WRITE, 1, reg.SHADOW, 5), 11, 22])
    tx_reset = s.cursor
    tx_end = s.reset(tx_reset, 32)
    for c in range(tx_reset + 3, tx_end + release):
        s.lines[c].check_in_ready_low = 1

    # first cycle after it: a read, and samples at phase 0 with no hop
    s.at(tx_end + release).read(reg.TOP, reg.SCRATCH)
    s.read(0, reg.profile_register(1, reg.FREQ_LO), 4).read(0, reg.ACTIVE, n)
    s.read(reg.ESTIMATOR, reg.EST_STATUS, 7).read(reg.ESTIMATOR, reg.FB_STATUS, 2)
    s.read(1, reg.RING_STATUS).read(1, reg.SHADOW, 1)
    s.write(reg.ESTIMATOR, reg.EST_CTRL, [reg.START]).idle(20)
    s.read(reg.ESTIMATOR, reg.EST_STATUS)

    # reset of clk_rx alone: the transmit side runs on
    rx_alone = s.cursor + 20
    write_profile(s.at(rx_alone), 2, 3, 0x0800_0000_0000, 0, 1, 0)
    s.hop(2, s.cursor + 32, 3)
    s.idle(60).read(2, reg.profile_register(3, reg.FREQ_HI))

    # both resets together, then the first cycle after them
    both = s.cursor + 20
    both_end = s.reset(both, 32)
    for c in range(both + 3, both_end + release):
        s.lines[c].check_in_ready_low = 1
    s.hop(1, both_end + release, 1)
    s.at(both_end + release).write(0, reg.SHADOW, [300]).write(0, reg.COMMIT, [1]).idle(24)
    s.read(0, reg.ACTIVE).read(reg.ESTIMATOR, reg.EST_H_0).read(reg.TOP, reg.SCRATCH)
    info = {
        "tests": "power-up reset, clk_tx reset alone at 32 cycles during an iteration and a packet, "
                 "clk_rx reset alone, both together, and an access in the first cycle after each",
        "tx_resets": f"0 32; {tx_reset} 32; {both} 32",
        "rx_resets": f"{rx_alone} 4; {both} 4",
        "rx_reset_note": "the testbench applies rst_rx_n itself for the given clk_rx cycles, "
                         "starting at the given clk_tx edge, and checks the pass-through",
    }
    if test_mode:
        info["tests"] = ("the resets of top_resets with test_mode high and scan_en low, so the "
                         "synchronizers are bypassed and every clock gate is held open")
        info["test_mode"] = 1
        info["depends"] = ("with test_mode high every reset is released two edges of its clock "
                           "earlier: the first clk_tx transfer at t0+2, the first clk_rx word "
                           "passed at r0 and rxp_out_valid high first after r0+1")
    return finish(s, taps, info, test_mode=test_mode)


@case("top_test_mode")
def test_mode_resets(taps):
    return resets(taps, test_mode=True)
