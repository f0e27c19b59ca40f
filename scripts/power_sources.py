"""Splice the floorplan stage's feed points into a level's sign-off configuration.

The floorplan writes build/LEVEL/power_sources.toml, the points where the supply
layer above crosses the level's supply pins. They replace the [power] table of
signoff/LEVEL.toml and the comment over it; --check fails when the two differ.
"""
import argparse
import re
import sys
import tomllib

# what crosses each level's supply pins
CROSSING = {
    "alphecca_dpd": "the chip's M8 crosses",
    "dpd_channel": "the top's M7 straps cross",
    "dpd_estimator": "the top's M7 straps cross",
}
# layers that run north to south
VERTICAL = {"M1", "M3", "M5", "M7"}

# The floorplan puts a point on the top's M7 straps every 4.8 um, and the chip
# crosses only some of them. This is the pitch that the integration notes ask
# of the chip and that the top's IR figure is read at.
CROSSING_PITCH = {"alphecca_dpd": 14.4}


def die_size(level):
    with open(f"build/{level}/floorplan.def") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return (numbers[2] - numbers[0]) / dbu, (numbers[3] - numbers[1]) / dbu
    raise SystemExit(f"build/{level}/floorplan.def has no DIEAREA")


def straps(points):
    along_y = points[0][0] in VERTICAL
    groups = {}
    for layer, x, y in points:
        groups.setdefault((layer, x) if along_y else (layer, y), []).append((layer, x, y))
    axis = 2 if along_y else 1
    return [sorted(group, key=lambda point: point[axis]) for group in groups.values()], axis


def thin(strap, axis, pitch, length):
    step = strap[1][axis] - strap[0][axis]
    every = round(pitch / step)
    if every < 1 or abs(every * step - pitch) > 1e-6:
        raise SystemExit(f"crossing pitch {pitch} um is not a multiple of the floorplan's {step:.3f} um")

    # keep the phase that leaves the smallest end of the strap unfed
    def unfed(kept):
        return max(kept[0][axis], length - kept[-1][axis])

    return min((strap[phase::every] for phase in range(every)), key=unfed)


def sources(level, text):
    floorplan = tomllib.loads(text)["sources"]
    lines = []
    pitches = set()
    for net in floorplan:
        groups, axis = straps(floorplan[net])
        if level in CROSSING_PITCH:
            width, height = die_size(level)
            length = height if axis == 2 else width
            groups = [thin(group, axis, CROSSING_PITCH[level], length) for group in groups]
        pitches |= {round(b[axis] - a[axis], 3) for group in groups for a, b in zip(group, group[1:])}
        rows = [", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in group) for group in groups]
        lines.append(f"sources.{net} = [\n" + "".join(f"  {row},\n" for row in rows) + "]")
    if len(pitches) != 1:
        raise SystemExit(f"feed points of {level} are not evenly spaced: {sorted(pitches)} um")
    layer = floorplan[next(iter(floorplan))][0][0]
    comment = (f"# feed points where {CROSSING[level]} the {layer} supply pins, every {pitches.pop():g} um "
               f"along each, written by scripts/power_sources.py from the floorplan")
    return comment, "\n".join(lines)


def splice(config, comment, body):
    header = config.index("[power]\n")
    start = header + len("[power]\n")
    following = re.search(r"^\[", config[start:], re.M)
    end = start + following.start() if following else len(config)
    tail = config[end:]
    above = config[:header].rstrip("\n").split("\n")
    while above and above[-1].startswith("#"):
        above.pop()
    head = "\n".join(above).rstrip("\n")
    head = head + "\n\n" if head else ""
    return head + comment + "\n[power]\n" + body + "\n" + ("\n" + tail if tail else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CROSSING))
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    config_path = f"signoff/{args.level}.toml"
    with open(config_path) as stream:
        config = stream.read()
    with open(f"build/{args.level}/power_sources.toml") as stream:
        comment, body = sources(args.level, stream.read())
    updated = splice(config, comment, body)
    if args.check:
        if updated != config:
            print(f"FAIL power sources: {config_path} differs from build/{args.level}/power_sources.toml")
            return 1
        print(f"PASS power sources: {config_path} matches the floorplan")
        return 0
    with open(config_path, "w") as stream:
        stream.write(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
