#!/usr/bin/env python3
# u_chan2 moved east by 1.2 um, so that its column step is no whole number of supply pitches
import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = 0
lines = []
with open(source) as stream:
    for line in stream:
        match = re.match(r"(\s*- u_chan2 dpd_channel \+ \w+ \( )(\d+) (\d+)( \) \w+ ;.*)", line)
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 1200} {match.group(3)}{match.group(4)}\n"
            moved += 1
        lines.append(line)
if moved != 1:
    sys.exit(f"move_partition: found u_chan2 {moved} times in {source}")
with open(target, "w") as stream:
    stream.writelines(lines)
