#!/usr/bin/env python3
"""Cells and cell area of a flat synthesized netlist by unit.

A register belongs to the unit in its instance path. A gate belongs to the unit of every register
that its output reaches through gates alone, so a gate whose cone ends in two units is counted as
shared between them.
"""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def cell_areas():
    folder = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
    areas = {}
    for path in glob.glob(f"{folder}/asap7sc7p5t_28_*_1x_220121a.lef") + [f"{folder}/fakeram_256x64.lef"]:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match[1]
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                areas[name] = float(match[1]) * float(match[2])
                name = None
    if not areas:
        sys.exit("no cell sizes read from the kit's LEF files")
    return areas


def unit_of(instance, depth):
    parts = [re.sub(r"\[\d+\]", "", part) for part in instance.split(".")[:-1]]
    parts = [part for part in parts if not part.startswith("g_")] or ["(own registers)"]
    return ".".join(parts[:depth])


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        kind, name, pins = match[1], match[2].lstrip("\\"), match[3]
        if kind in ("wire", "input", "output", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins))
        cells.append((kind, name, {pin: net.strip() for pin, net in connections.items()}))
    return cells


def units(path, depth, areas):
    cells = read_netlist(path)
    readers = defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        if kind not in areas:
            sys.exit(f"{path}: cell {kind} without a size")
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers[net].append(index)

    sequential = [kind.startswith(("DFF", "SDF", "ICG", "fakeram")) for kind, _, _ in cells]
    memo = {}

    def cone(index):
        if index in memo:
            return memo[index]
        memo[index] = frozenset()
        found = set()
        stack = [index]
        seen = {index}
        while stack:
            current = stack.pop()
            for pin, net in cells[current][2].items():
                if pin not in OUTPUT_PINS:
                    continue
                for reader in readers.get(net, ()):
                    if sequential[reader]:
                        found.add(unit_of(cells[reader][1], depth))
                    elif reader in memo and memo[reader]:
                        found |= memo[reader]
                    elif reader not in seen:
                        seen.add(reader)
                        stack.append(reader)
        memo[index] = frozenset(found) or frozenset({"(ports)"})
        return memo[index]

    count = defaultdict(float)
    area = defaultdict(float)
    for index, (kind, name, pins) in enumerate(cells):
        owners = {unit_of(name, depth)} if sequential[index] else cone(index)
        for owner in owners:
            count[owner] += 1 / len(owners)
            area[owner] += areas[kind] / len(owners)
    return count, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LABEL=PATH")
    parser.add_argument("--depth", type=int, default=1)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)
    areas = cell_areas()
    tables = {}
    for item in args.netlists:
        label, path = item.split("=", 1)
        tables[label] = units(path, args.depth, areas)
    names = sorted(set().union(*(table[0] for table in tables.values())))
    print("unit," + ",".join(f"{label} cells,{label} um2" for label in tables))
    for name in names + ["total"]:
        row = [name]
        for count, area in tables.values():
            if name == "total":
                row += [f"{sum(count.values()):.0f}", f"{sum(area.values()):.1f}"]
            else:
                row += [f"{count.get(name, 0):.0f}", f"{area.get(name, 0.0):.1f}"]
        print(",".join(row))


main()
