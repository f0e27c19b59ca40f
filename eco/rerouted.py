#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one block, split into the nets that a patch
rewired and the others that the router moved."""

import argparse
import re
import sys


def nets(path):
    """Net name -> its routing text, from the NETS section (special nets aside)."""
    found = {}
    with open(path) as stream:
        inside = False
        name = None
        body = []
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                body = []
            if name is not None:
                body.append(text)
            if text.endswith(";") and name is not None:
                joined = " ".join(body)
                routing = joined.split("+ ROUTED", 1)[1] if "+ ROUTED" in joined else ""
                found[name] = re.sub(r"\s+", " ", routing).strip(" ;")
                name = None
    if not found:
        raise SystemExit("rerouted: no NETS section in %s" % path)
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--patched", required=True, help="names of the nets that the patch rewired, one a line")
    parser.add_argument("--list", type=int, default=20, help="other nets to name")
    parser.add_argument("--max-others", type=int, help="fail when more other nets have new wiring")
    arguments = parser.parse_args(argv)
    before = nets(arguments.before)
    after = nets(arguments.after)
    with open(arguments.patched) as stream:
        listed = {line.strip() for line in stream if line.strip()}
    # the DEF escapes brackets in names that the database keeps plain
    patched = listed | {name.replace("[", "\\[").replace("]", "\\]") for name in listed}
    changed = sorted(name for name in after if before.get(name) != after[name])
    gone = sorted(name for name in before if name not in after)
    own = [name for name in changed if name in patched]
    other = [name for name in changed if name not in patched]
    print("rerouted: %d nets in the routed ECO, %d with new wiring: %d of the %d that the patch rewired, "
          "%d others; %d nets of the base are gone"
          % (len(after), len(changed), len(own), len(listed), len(other), len(gone)))
    for name in other[:arguments.list]:
        print("  other: %s" % name)
    if arguments.max_others is not None and len(other) > arguments.max_others:
        print("rerouted: %d other nets moved, at most %d allowed" % (len(other), arguments.max_others))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
