import re
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "dpd_pkg.sv"
DEFAULT_TAPS = 3

LATENCY = 14
RING_WORDS = 1024
CHANNELS = 4
LANES = 4

CHANNEL_ID = 0x4450_4100
ESTIMATOR_ID = 0x4450_4200
TOP_ID = 0x4450_4400

# channel port timing
PROFILE_SETTLE = 28
# a commit captured at edge e reaches every word with port time e - 8 or later
COMMIT_REACH = 8
EST_READ_DELAY = 3
PLAIN_READ_DELAY = 3

# top pipelines
REGISTER_BUS_DELAY = 4
EST_PATH_DELAY = 4
READBACK_DELAY = 4
ARM_DELAY = 16
TRIGGER_DELAY = 8
ITERATION_OVERHEAD = 48


def package_taps():
    if not PACKAGE.exists():
        return DEFAULT_TAPS
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if not match:
        raise ValueError(f"no TAPS constant in {PACKAGE}")
    return int(match.group(1))
