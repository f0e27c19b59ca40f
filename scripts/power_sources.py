"""Splice the floorplan stage's feed points into a level's sign-off configuration.

The floorplan writes build/LEVEL/power_sources.toml, the points where the top's M7
straps cross the level's supply pins. They replace the body of the [power] table in
signoff/LEVEL.toml, up to the next table; --check fails when the two differ.
"""
import argparse
import re
import sys


def splice(config, sources):
    start = config.index("[power]\n") + len("[power]\n")
    following = re.search(r"^\[", config[start:], re.M)
    end = start + following.start() if following else len(config)
    tail = config[end:]
    return config[:start] + sources.rstrip("\n") + "\n" + ("\n" + tail if tail else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    config_path = f"signoff/{args.level}.toml"
    with open(config_path) as stream:
        config = stream.read()
    with open(f"build/{args.level}/power_sources.toml") as stream:
        sources = stream.read()
    updated = splice(config, sources)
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
