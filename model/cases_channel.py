from . import registers as reg
from .boundary import WINDOW, boundary_rounds
from .channel_scenario import ChannelScenario
from .signals import Multitone, pack_complex
from .timing import proposed

CASES = {}


def case(name):
    def register(function):
        CASES[name] = function
        return function
    return register


def constant(i, q):
    word = pack_complex([(i, q)] * 4)
    return lambda c: word


def lanes(samples):
    word = pack_complex(samples)
    return lambda c: word


def write_profile(scenario, edge, profile, frequency, step, modulus, phase):
    return scenario.write(edge, reg.profile_register(profile, 0),
                          reg.profile_words(frequency, step, modulus, phase))


@case("ch_reset")
def reset_case(taps):
    s = ChannelScenario(760)
    tone = Multitone(11, 24000).word
    first = s.reset(0, 32)

    # estimator fields on the edge that still sees the reset must not leave a request behind
    s.lines[first - 1].est_op = 2
    s.lines[first - 1].est_addr = 7

    # first cycle after the power-up reset
    s.samples(first, 400, tone)
    s.request(first, 0, reg.CH_ID)
    s.estimator(first, 1, 0)
    s.read(first + 1, reg.profile_register(0, reg.MODULUS))
    s.read(first + 2, reg.RING_STATUS)
    s.read(first + 6, reg.SHADOW)

    # configuration that the second reset must clear
    edge = write_profile(s, 60, 1, 0x0123_4567_89AB, 1000, 7000, 0x2000_0000_0000)
    edge = write_profile(s, edge, 0, 0x0800_0000_0000, 0, 1, 0x1000_0000_0000)
    s.hop(edge + 30, 1)
    edge = s.write(edge + 40, reg.SHADOW, [300, -200, 100, 40, -90, 20][:2 * taps])
    s.request(edge, 1, reg.COMMIT)
    s.arm(150)
    s.trigger(250)
    s.read(300, reg.RING_STATUS)
    s.read(310, reg.ACTIVE, 2 * taps)

    # second reset in mid-traffic, with requests and hops ignored while it is held
    first = s.reset(380, 32)
    s.samples(400, 760, Multitone(12, 30000).word)
    s.hop(390, 1)
    s.request(395, 1, reg.profile_register(2, reg.FREQ_LO), 0x1234_5678)
    s.arm(400)
    s.estimator(first - 1, 1, 2)
    s.estimator(first - 3, 0, 1, 0x5A5)

    # first cycle after the second reset: a hop, a profile write and a sample word together
    s.hop(first, 0)
    s.request(first, 1, reg.profile_register(3, reg.PHASE_HI), 0x4000)
    s.estimator(first + 1, 2, 5)
    edge = s.read(first + 8, reg.profile_register(1, reg.FREQ_LO), 4)
    edge = s.read(edge, reg.profile_register(3, reg.PHASE_HI))
    edge = s.read(edge, reg.profile_register(2, reg.FREQ_LO))
    edge = s.read(edge, reg.SHADOW, 2)
    edge = s.read(edge, reg.ACTIVE, 2)
    edge = s.read(edge, reg.RING_STATUS)
    s.hop(first + 40, 3)
    return s, {"tests": "power-up reset, reset in mid-traffic, first-cycle access after each; "
                        "estimator requests and fields presented while the reset is held are "
                        "ignored; configuration, coefficients and ring state return to reset "
                        "values; the ring memory keeps its words"}, False


@case("ch_nco")
def nco_case(taps):
    s = ChannelScenario(1900)
    first = s.reset(0, 32)
    s.samples(first, 500, constant(30000, 0))
    s.samples(500, 800, constant(0, 20000))
    s.samples(800, 1300, Multitone(21, 26000).word)

    # remainder below, above and equal to the modulus, and a zero modulus
    edge = write_profile(s, first, 0, 0x0123_4567_89AB, 12345, 100000, 0x4000_0000_0000)
    edge = write_profile(s, edge, 1, 0x0800_0000_0000, 0xFFFF_FFF0, 1000, 0)
    edge = write_profile(s, edge, 2, 0x0000_0010_0000, 7, 0, 0x8000_0000_0000)
    edge = write_profile(s, edge, 3, 0x1555_5555_5555, 0xFFFF_FFFE, 0xFFFF_FFFF, 0xC000_0000_0000)
    s.hop(edge + 28, 0)

    # consecutive hops, then a hop on every cycle
    for k, profile in enumerate((1, 2, 3, 0)):
        s.hop(200 + k, profile)
    for k in range(12):
        s.hop(300 + k, k % 4)
    s.hop(360, 1)

    # a write to the running profile changes nothing until the next hop, 28 cycles later
    edge = write_profile(s, 400, 1, 0x0002_0000_0000, 3, 3, 0x0800_0000_0000)
    s.hop(edge - 1 + 28, 1)
    edge = write_profile(s, 520, 2, 0xFFFF_0000_0001, 5, 9, 0xFFFF_FFFF_FFFF)
    s.hop(edge - 1 + 28, 2)
    s.hop(700, 3)
    s.write(720, reg.profile_register(3, reg.PROF_CTRL), [1])
    s.hop(900, 0)
    s.hop(1000, 2)

    # read back every field, with the reserved bit reading 0
    edge = 1050
    for profile in range(4):
        edge = s.read(edge, reg.profile_register(profile, 0), 7)
    s.read(edge, reg.profile_register(0, 7))

    # every profile in turn with one lane placed one count from a turn boundary, so a carry,
    # quotient or wrap that is off by one moves that lane's angle
    edge = 1200
    s.samples(edge, len(s), constant(32767, 0))
    for profiles in boundary_rounds(81, 6):
        for p, profile in enumerate(profiles):
            edge = write_profile(s, edge, p, profile.frequency, profile.step, profile.modulus,
                                 profile.phase)
        first_hop = edge - 1 + 28
        for p in range(4):
            s.hop(first_hop + WINDOW * p, p)
        edge = first_hop + WINDOW * 3 + 1
    s.hop(edge + WINDOW, 0)
    return s, {"tests": "derived terms for A < B, A >= B, A = B - 1 and B = 0; hops on consecutive "
                        "cycles and on every cycle; a profile written to the running profile "
                        "takes effect only at a hop 28 cycles later; profile read-back; hops to "
                        "every profile with lane phases one count from a turn boundary for "
                        "quotients, lane carries and wraps decided by a sum of 0 or -1"}, False


@case("ch_datapath")
def datapath_case(taps):
    s = ChannelScenario(1600)
    first = s.reset(0, 32)
    corners = [(32767, -32768), (-32768, 32767), (-32768, -32768), (32767, 32767)]
    edge = write_profile(s, first, 0, 0, 0, 1, 0x2000_0000_0000)
    edge = write_profile(s, edge, 1, 0, 0, 1, 0x6000_0000_0000)
    edge = write_profile(s, edge, 2, 0, 0, 1, 0xA000_0000_0000)
    edge = write_profile(s, edge, 3, 0, 0, 1, 0xE000_0000_0000)

    # full-scale corners at 45, 135, 225 and 315 degrees
    start = edge + 30
    s.samples(start, start + 200, lanes(corners))
    for k in range(4):
        s.hop(start + 40 * k, k)
    s.samples(start + 20, start + 24, lanes([(0, -32768), (-32768, 0), (32767, 0), (0, 32767)]))

    # invalid words between valid ones: x is zero and the taps still act
    for c in range(start + 170, start + 200, 3):
        s.lines[c].smp_valid = 0
        s.lines[c].smp_data = 0

    # corrector at full scale, all coefficients at the limits
    edge = s.write(start + 60, reg.SHADOW, [2047] * (2 * taps))
    s.request(edge, 1, reg.COMMIT)
    edge = s.write(start + 120, reg.SHADOW, [-2048] * (2 * taps))
    s.request(edge, 1, reg.COMMIT)
    edge = s.write(start + 160, reg.SHADOW, [2047] * taps + [-2048] * taps)
    s.request(edge, 1, reg.COMMIT)
    s.samples(start + 200, start + 230, constant(32767, 0))
    s.samples(start + 230, start + 260, constant(-32768, 0))
    s.samples(start + 260, start + 290, lanes([(32767, 0), (-32768, 0), (32767, 0), (1, 0)]))

    # sine table endpoints and a sweep through every quadrant
    edge = write_profile(s, start + 300, 0, 0, 0, 1, 0x4000_0000_0000)
    edge = write_profile(s, edge, 1, 0, 0, 1, 0x3FFF_0000_0000)
    edge = write_profile(s, edge, 2, 0, 0, 1, 0xFFFF_0000_0000)
    edge = write_profile(s, edge, 3, 61 << 32, 0, 1, 0)
    edge = s.write(edge, reg.SHADOW, [0] * (2 * taps))
    s.request(edge, 1, reg.COMMIT)
    sweep = start + 360
    s.samples(sweep, 1600, constant(32767, -32768))
    for k in range(3):
        s.hop(sweep + 10 * k, k)
    s.hop(sweep + 40, 3)
    s.samples(sweep + 600, 1600, Multitone(31, 32767, noise=0.0).word)
    return s, {"tests": "mixer symmetric saturation at full-scale corners, corrector guard bits "
                        "at coefficient limits, invalid words between valid ones, sine table "
                        "endpoints and a phase sweep"}, False


@case("ch_coefficients")
def coefficient_case(taps):
    s = ChannelScenario(700)
    first = s.reset(0, 32)
    s.samples(first, 700, Multitone(41, 28000).word)
    n = 2 * taps
    values = [500, -700, 300, -1200, 800, -400][:n]

    # commit timing: the word with port time e + 12 is the first to use the new set
    edge = s.write(first + 10, reg.SHADOW, values)
    s.request(edge, 1, reg.COMMIT)
    s.read(edge + 30, reg.ACTIVE, n)

    # register and estimator write one index in the same cycle: the estimator wins
    s.request(150, 1, reg.SHADOW + 1, 1111)
    s.estimator(150, 0, 1, -1500)
    s.read(160, reg.SHADOW + 1)

    # commit and estimator write in the same cycle: the commit copies the old value
    s.estimator(180, 0, 0, 2000)
    s.request(180, 1, reg.COMMIT)
    s.read(200, reg.ACTIVE, 2)
    s.read(210, reg.SHADOW, 2)
    s.request(230, 1, reg.COMMIT)
    s.read(260, reg.ACTIVE, 2)

    # back-to-back shadow write and commit, estimator writes on consecutive cycles
    s.request(300, 1, reg.SHADOW + n - 1, 2047)
    s.request(301, 1, reg.COMMIT)
    for k in range(n):
        s.estimator(340 + k, 0, k, -100 * (k + 1))
    s.request(340 + n, 1, reg.COMMIT)

    # estimator coefficient reads, out-of-range indices and the reserved operation
    for k in range(n + 2):
        s.estimator(400 + k, 1, k)
    s.estimator(420, 3, 0, 55)
    s.estimator(421, 0, n, 77)
    s.request(430, 1, reg.SHADOW + n, 99)
    s.read(440, reg.SHADOW + n)
    s.read(450, reg.ACTIVE + n)
    s.read(460, reg.SHADOW, n)
    s.read(500, reg.ACTIVE, n)
    for k in range(3):
        s.request(560 + k, 1, reg.COMMIT)
    return s, {"tests": "commit applies from port time e+12; estimator write wins over a register "
                        "write of the same index; a commit in the cycle of an estimator write "
                        "copies the old value; estimator coefficient reads; indices beyond NCOEF"}, False


@case("ch_ring")
def ring_case(taps):
    s = ChannelScenario(3600)
    first = s.reset(0, 32)
    s.samples(first, 3600, Multitone(51, 30000).word)

    # trigger while not armed is ignored
    s.trigger(40)
    s.read(60, reg.RING_STATUS)

    # partial capture, then a second trigger on the frozen ring
    s.arm(100)
    s.trigger(400)
    s.read(430, reg.RING_STATUS)
    s.trigger(440)
    s.read(460, reg.RING_STATUS)
    edge = 470
    for address in (0, 1, 2, 3, 150, 299, 300):
        edge = s.read(edge, reg.ring_register(address, 0), 2, spacing=5)
    for k, address in enumerate((0, 4, 300, 299, 1, 2, 3)):
        s.estimator(560 + k, 2, address)

    # arm and trigger together: the arm wins, so the ring keeps capturing until the next trigger
    s.arm(600)
    s.trigger(600)
    s.trigger(800)
    s.read(830, reg.RING_STATUS)

    # wrap with overrun, cleared while frozen
    s.arm(900)
    s.trigger(900 + 1300)
    s.read(2230, reg.RING_STATUS)
    s.request(2240, 1, reg.RING_CLEAR, 1)
    s.read(2250, reg.RING_STATUS)
    edge = 2260
    for address in (275, 276, 277, 278, 1023, 0):
        edge = s.read(edge, reg.ring_register(address, 0), 2, spacing=5)

    # clear while capturing a full ring: overrun is set again by the next write
    s.request(2400, 1, reg.RING_CLEAR, 0)
    s.arm(2400)
    s.request(2410, 1, reg.RING_CLEAR, 1)
    s.read(2500, reg.ring_register(5, 0))
    s.request(3500, 1, reg.RING_CLEAR, 1)
    s.trigger(3520)
    s.read(3550, reg.RING_STATUS)
    return s, {"tests": "ring arm, partial capture, freeze, triggers ignored when unarmed or frozen, "
                        "arm and trigger in one cycle, wrap, count saturation, overrun set, "
                        "cleared while frozen and set again while capturing a full ring; "
                        "register and estimator reads of a frozen ring"}, False


@case("ch_readback")
def readback_case(taps):
    s = ChannelScenario(900)
    first = s.reset(0, 32)
    s.samples(first, 900, Multitone(61, 25000).word)
    s.arm(50)
    s.trigger(600)

    # an estimator read stream like an iteration, with register reads waiting behind it
    n = 2 * taps
    for k in range(n):
        s.estimator(640 + k, 1, k)
    for k in range(200):
        s.estimator(640 + n + k, 2, (100 + k) % 1024)
    s.read(700, reg.ring_register(10, 1))
    s.read(660 + n + 200, reg.ring_register(11, 0))
    for k in range(n):
        s.estimator(870 + k, 0, k, 37 * (k + 1))
    return s, {"tests": "estimator coefficient and ring reads at one word a cycle with readback "
                        "three edges later; a register ring read waits for the stream"}, False


@case("ch_collision")
def collision_case(taps):
    s = ChannelScenario(1500)
    first = s.reset(0, 32)
    s.samples(first, 1500, Multitone(71, 30000).word)
    s.arm(100)

    # register reads that meet the capture write on the same word, the next word and the same bank
    # (port time p is written at channel edge p + delay and a read samples the ring at e + 2)
    delay = proposed["ring_write_delay"]
    edge = 300
    for offset in (0, -1, -2, -3, -4, -5):
        address = edge + 2 - delay - 100 + offset
        s.read(edge, reg.ring_register(address, 0))
        edge += 12

    # after the wrap the same reads meet words that are being overwritten
    edge = 1200
    for offset in (0, 1, -1, 4, 5, 2):
        address = (edge + 2 - delay - 100 + offset) % 1024
        s.read(edge, reg.ring_register(address, 1))
        edge += 12

    # single estimator reads while the ring captures: the same word, the same bank and another
    # bank as the write at edge e + 1
    for edge, offset in ((500, 0), (509, -4), (518, -1), (527, -8), (536, 0), (545, -2),
                         (1300, 0), (1309, -4), (1318, -3), (1327, -1020)):
        s.estimator(edge, 2, (edge + 1 - delay - 100 + offset) % 1024)
    s.trigger(1400)
    s.read(1440, reg.RING_STATUS)
    return s, {"tests": "register ring reads that collide with capture writes on the same word, "
                        "the next word and the same bank, before and after the wrap; single "
                        "estimator ring reads that meet a capture write of the same word or bank "
                        "and are served one cycle late",
               "depends": f"ring write at channel edge p+{delay} for port time p, the register "
                          "read sampling the ring at edge e+2 (e+3 on a bank collision), and the "
                          "estimator read sampling it at edge e+1 (e+2 on a bank collision)"}, True


@case("ch_workload")
def workload_case(taps):
    from dataclasses import replace
    from . import cases_top
    cases_top.CASES["top_workload"](taps)
    model = cases_top.LAST_RUN["model"]
    s = ChannelScenario(0)
    s.lines = [replace(inputs, rst_n=0 if inputs.rst_n is None else inputs.rst_n)
               for inputs in model.recorded[2]]
    return s, {"tests": "channel 2 of the top-level workload as its own ports see it: samples, "
                        "hops, register writes, commits, arm, trigger, the estimator's reads and "
                        "shadow writes of one iteration"}, False
