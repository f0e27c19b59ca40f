import argparse
import sys
import tempfile
import time
from pathlib import Path

from .ambiguity import Ambiguous
from .caseio import COMMAND, write_case
from .harness import run_channel
from .params import LATENCY, REPOSITORY, package_taps


def channel_cases():
    from .cases_channel import CASES
    return CASES


def top_cases():
    from .cases_top import CASES
    return CASES


def generate_channel(name, builder, taps, directory):
    scenario, info, fixed_ring_delay = builder(taps)
    stim, expect, responses, _ = run_channel(taps, scenario.lines, fixed_ring_delay)
    info = dict(info)
    info.setdefault("latency_cycles", LATENCY)
    info["taps"] = taps
    info["checked_dac_words"] = sum(1 for line in expect if int(line[0], 16) & 8)
    write_case(directory, name, stim, expect, responses, info)


def generate_top(name, builder, taps, directory):
    stim, expect, responses, info = builder(taps)
    info = dict(info)
    info["taps"] = taps
    info["checked_dac_lines"] = sum(1 for line in expect if line[0] == "8")
    write_case(directory, name, stim, expect, responses, info)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.generate")
    parser.add_argument("--taps", type=int, default=None)
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"))
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--ring-write-delay", type=int, default=None)
    parser.add_argument("--check", action="store_true",
                        help="compare with the cases in --out instead of writing them")
    arguments = parser.parse_args(argv)
    if arguments.taps is not None:
        COMMAND.extend(["--taps", str(arguments.taps)])
    if arguments.ring_write_delay is not None:
        from .timing import proposed
        proposed["ring_write_delay"] = arguments.ring_write_delay
        COMMAND.extend(["--ring-write-delay", str(arguments.ring_write_delay)])
    taps = arguments.taps if arguments.taps is not None else package_taps()
    if not 1 <= taps <= 3:
        parser.error("TAPS must be 1 to 3")

    out = Path(arguments.out)
    committed = out
    if arguments.check:
        scratch = tempfile.TemporaryDirectory()
        out = Path(scratch.name)
    jobs = [("channel", name, builder) for name, builder in channel_cases().items()]
    jobs += [("top", name, builder) for name, builder in top_cases().items()]
    failed = 0
    for level, name, builder in jobs:
        if arguments.only and name not in arguments.only:
            continue
        started = time.time()
        try:
            if level == "channel":
                generate_channel(name, builder, taps, out / "channel")
            else:
                generate_top(name, builder, taps, out / "top")
        except Ambiguous as error:
            print(f"{level}/{name}: not generated, {error}", file=sys.stderr)
            failed += 1
            continue
        if arguments.check:
            for path in sorted((out / level).glob(f"{name}.*")):
                reference = committed / level / path.name
                if not reference.exists() or reference.read_bytes() != path.read_bytes():
                    print(f"{level}/{path.name}: differs from the model", file=sys.stderr)
                    failed += 1
        print(f"{level}/{name}: {time.time() - started:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
