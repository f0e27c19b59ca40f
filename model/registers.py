CH_ID = 0x000
RING_STATUS = 0x001
RING_CLEAR = 0x002
COMMIT = 0x010
SHADOW = 0x020
ACTIVE = 0x030
PROFILE = 0x100
RING = 0x800

FREQ_LO, FREQ_HI, REM_STEP, MODULUS, PHASE_LO, PHASE_HI, PROF_CTRL = range(7)

EST_ID = 0x000
EST_CTRL = 0x001
EST_STATUS = 0x002
EST_CHANNEL = 0x003
EST_ALIGN = 0x004
EST_H_M1 = 0x005
EST_H_0 = 0x006
EST_H_P1 = 0x007
EST_STEP = 0x008
FB_STATUS = 0x009
FB_VALID_WORDS = 0x00A

TOP_ID = 0x000
SCRATCH = 0x001

ESTIMATOR = 4
TOP = 5

START = 1
ARM = 2
CLEAR_FB_OVERRUN = 4


def profile_register(profile, field):
    return PROFILE + 16 * profile + field


def profile_words(frequency, step, modulus, phase):
    return [frequency & 0xFFFF_FFFF, frequency >> 32, step, modulus,
            phase & 0xFFFF_FFFF, phase >> 32]


def ring_register(address, half):
    return RING + 2 * address + half
