#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PARTITIONS = ["dpd_channel", "dpd_estimator"]
TOP = "alphecca_dpd"
# static drop of the specification, per rail, for the levels together
LIMIT_PCT = 2.0
SRAM = "fakeram_256x64"


def read_level(reports, level):
    path = os.path.join(reports, level, "report.json")
    if not os.path.exists(path):
        return None, f"{path} is missing"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{path} has no ir check"
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            return None, f"{path}: {item['name']} has no figure ({item.get('text', '')})"
        drops[match[1]] = float(value[1])
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not drops or figure is None:
        return None, f"{path} has no ir_drop_pct figure"
    # the items give each rail rounded to a few decimals
    if abs(max(drops.values()) - figure) > 1e-4:
        return None, f"{path}: ir_drop_pct {figure} is not the worst rail ({max(drops.values())})"
    return drops, None


def sram_floor(reports, configs, level, floor):
    import csv
    import tomllib
    table = os.path.join(reports, level, "power", "instances.tsv")
    config = os.path.join(configs, level + ".toml")
    for path in (table, config):
        if not os.path.exists(path):
            return False, f"{path} is missing"
    try:
        added = tomllib.load(open(config, "rb")).get("power", {}).get("macro_mw", {}).get(SRAM)
    except (OSError, ValueError) as error:
        return False, f"{config} cannot be read ({error})"
    if added is None:
        return False, f"{config} adds no power.macro_mw.{SRAM}"
    own = [float(row["total_w"]) * 1e3 for row in csv.DictReader(open(table), delimiter="\t") if row.get("cell") == SRAM]
    if not own:
        return False, f"{table} lists no {SRAM}"
    low = min(own) + added
    return low >= floor - 1e-9, (f"{len(own)} SRAMs at {min(own):.3f} to {max(own):.3f} mW of their own and "
                                 f"{added:.2f} mW added, lowest {low:.3f} mW (at least {floor} mW)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff")
    parser.add_argument("--partitions", nargs="+", default=PARTITIONS)
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--sram-floor-mw", type=float,
                        help="each partition's SRAMs, their own power (REPORTS/LEVEL/power/instances.tsv) and the "
                             "macro_mw that CONFIGS/LEVEL.toml adds, at least this")
    parser.add_argument("--configs", default="build/ir")
    arguments = parser.parse_args()
    partitions, top = arguments.partitions, arguments.top

    passed = failed = 0

    def line(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    drops = {}
    for level in partitions + [top]:
        found, problem = read_level(arguments.reports, level)
        if problem:
            line(level, False, problem)
            continue
        drops[level] = found
        line(level, True, ", ".join(f"{rail} {value:.3f} %" for rail, value in sorted(found.items())))

    # the specification's IR figure takes each SRAM at no less than the floor
    if arguments.sram_floor_mw is not None:
        for level in partitions:
            line(f"{level} SRAMs", *sram_floor(arguments.reports, arguments.configs, level, arguments.sram_floor_mw))

    # the partitions' drops add to the top's at the crossings that feed them
    if all(level in drops for level in partitions + [top]):
        rails = sorted(set().union(*drops.values()))
        for rail in rails:
            missing = [level for level in partitions + [top] if rail not in drops[level]]
            if missing:
                line(f"rail {rail}", False, f"no drop reported by {', '.join(missing)}")
                continue
            worst = max(partitions, key=lambda level: drops[level][rail])
            total = drops[worst][rail] + drops[top][rail]
            line(f"rail {rail}", total <= LIMIT_PCT,
                 f"{total:.3f} % ({worst} {drops[worst][rail]:.3f} % + {top} {drops[top][rail]:.3f} %, at most {LIMIT_PCT} %)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
