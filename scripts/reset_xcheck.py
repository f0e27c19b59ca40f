#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from scan_shift import read_netlists

PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s")

# minimum reset lengths of the specification, in rising edges of each clock
TX_RESET_EDGES = 32
RX_RESET_EDGES = 4
# the DAC words are judged once the pipeline has taken this many zero samples after the release
FLUSH_EDGES = 14
WINDOW_EDGES = 64

CHANNEL = ["reg_rsp_valid", "rb_valid"]
ESTIMATOR = ["reg_rsp_valid", "est_valid", "est_arm", "est_trigger"]

# (signal, width, clk_rx, edges after the last reset edge)
WATCH = {
    "dpd_channel": [(name, 1, False, 0) for name in CHANNEL] + [("dac_data", 64, False, FLUSH_EDGES + 1)],
    "dpd_estimator": [(name, 1, False, 0) for name in ESTIMATOR],
    "alphecca_dpd": [("cfg_in_ready", 1, False, 0), ("cfg_out_valid", 1, False, 0), ("rxp_out_valid", 1, True, 0)]
    + [(f"u_chan{index}.{name}", 1, False, 0) for index in range(4) for name in CHANNEL]
    + [(f"u_est.{name}", 1, False, 0) for name in ESTIMATOR]
    + [(f"dac{index}_data", 64, False, FLUSH_EDGES + 1) for index in range(4)],
}


def ports(path, top):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    found = {}
    for kind, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?(\\?\S+?)\s*;", match[1], re.M):
        found[name] = kind
    return found


def instance_paths(modules, name, prefix, paths):
    paths.setdefault(name, []).append(prefix)
    for master, instance, _ in modules[name].instances:
        if master in modules:
            instance_paths(modules, master, f"{prefix}{instance}.", paths)
    return paths


# the output net of each register that --register names, below every instance of its module
def registers(files, top, patterns):
    modules = read_netlists(files)
    paths = instance_paths(modules, top, "", {})
    found, unmatched = [], []
    for pattern in patterns:
        # * is the only wildcard, so brackets match bus bits
        matcher = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        hits = []
        for module, prefixes in paths.items():
            for master, name, pins in modules[module].instances:
                if not re.match(r"^(SDF|DFF)", master) or not matcher.fullmatch(name):
                    continue
                net = (pins.get("QN") or pins.get("Q") or [None])[0]
                if net is None or net.startswith("1'b"):
                    continue
                reference = net if re.fullmatch(r"[\w$]+(\[\d+\])?", net) else f"\\{net} "
                hits += [(f"{prefix}{name}", f"{prefix}{reference}") for prefix in prefixes]
        if hits:
            found += hits
        else:
            unmatched.append(pattern)
    return found, unmatched


def prepare(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for stale in ("watch.json", "files.f", "sim.log"):
        if os.path.exists(f"{out}/{stale}"):
            os.remove(f"{out}/{stale}")
    missing = [path for path in arguments.netlist if not os.path.exists(path)]
    if missing:
        json.dump({"missing": missing}, open(f"{out}/watch.json", "w"))
        print(f"missing input: {', '.join(missing)}")
        return 0

    files = []
    top_ports = None
    for index, path in enumerate(arguments.netlist):
        kept = f"{out}/netlist_{index}.v"
        with open(path) as source, open(kept, "w") as sink:
            for line in source:
                if not PHYSICAL.match(line):
                    sink.write(line)
        files.append(kept)
        top_ports = top_ports or ports(kept, arguments.top)
    if top_ports is None:
        json.dump({"missing": [f"module {arguments.top}"]}, open(f"{out}/watch.json", "w"))
        return 0

    watch = [item + (item[0],) for item in WATCH[arguments.level]]
    if arguments.register:
        found, unmatched = registers(files, arguments.top, arguments.register)
        if unmatched:
            json.dump({"missing": [f"register {pattern}" for pattern in unmatched]}, open(f"{out}/watch.json", "w"))
            return 0
        watch += [(name, 1, False, 0, reference) for name, reference in found]

    connections = []
    for port, kind in top_ports.items():
        if kind != "input":
            continue
        if port in ("clk_tx", "clk_rx", "rst_tx_n", "rst_rx_n"):
            value = port
        elif port == "rst_n":
            value = "rst_tx_n"
        else:
            value = "'0"
        connections.append(f".{port}({value})")

    offsets, offset = [], 0
    for name, width, _, _, _ in watch:
        offsets.append(offset)
        offset += width

    def array(values):
        return "'{" + ", ".join(str(int(value)) for value in values) + "}"

    with open(f"{out}/reset_harness.sv", "w") as sink:
        sink.write("package reset_watch;\n")
        sink.write(f"  localparam int ITEMS = {len(watch)};\n")
        sink.write(f"  localparam int BITS = {offset + 64};\n")
        sink.write(f"  localparam int OFFSET [ITEMS] = {array(offsets)};\n")
        sink.write(f"  localparam int WIDTH [ITEMS] = {array(item[1] for item in watch)};\n")
        sink.write(f"  localparam bit RX [ITEMS] = {array(item[2] for item in watch)};\n")
        sink.write(f"  localparam int AFTER [ITEMS] = {array(item[3] for item in watch)};\n")
        sink.write(f"  localparam int TX_RESET_EDGES = {TX_RESET_EDGES};\n")
        sink.write(f"  localparam int RX_RESET_EDGES = {RX_RESET_EDGES};\n")
        sink.write(f"  localparam int WINDOW_EDGES = {WINDOW_EDGES};\n")
        sink.write("endpackage\n\n")
        sink.write("module reset_harness (input logic clk_tx, input logic clk_rx, input logic rst_tx_n, input logic rst_rx_n,\n")
        sink.write(f"                      output wire [{offset + 63}:0] watched);\n")
        sink.write(f"  {arguments.top} dut (\n    " + ",\n    ".join(connections) + ");\n\n")
        for (_, width, _, _, reference), start in zip(watch, offsets):
            sink.write(f"  assign watched[{start + width - 1}:{start}] = dut.{reference};\n")
        sink.write(f"  assign watched[{offset + 63}:{offset}] = '0;\n")
        sink.write("endmodule\n")
    with open(f"{out}/files.f", "w") as sink:
        sink.write("\n".join(files + [f"{out}/reset_harness.sv"]) + "\n")
    json.dump({"level": arguments.level, "watch": watch}, open(f"{out}/watch.json", "w"))
    return 0


def judge(arguments):
    out = arguments.out
    passed = failed = 0

    def line(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    path = f"{out}/watch.json"
    setup = json.load(open(path)) if os.path.exists(path) else {"missing": [path]}
    if "missing" in setup:
        line("inputs", False, f"missing {', '.join(setup['missing'])}")
        print(f"{passed} passed, {failed} failed")
        return 1

    results, finished = {}, False
    log = f"{out}/sim.log"
    if os.path.exists(log):
        for text in open(log):
            match = re.match(r"reset item (\d+) (pass|fail)(.*)$", text.strip())
            if match:
                results[int(match[1])] = (match[2] == "pass", match[3].lstrip(": "))
            if text.startswith("reset check finished"):
                finished = True
    for index, (name, width, rx, after, _) in enumerate(setup["watch"]):
        clock = "clk_rx" if rx else "clk_tx"
        edges = RX_RESET_EDGES if rx else TX_RESET_EDGES
        since = f"from edge {edges + after} of {clock}"
        if index not in results:
            line(name, False, f"no result from the simulation")
            continue
        ok, detail = results[index]
        line(name, ok, f"known {since}" if ok else detail)
    if not finished:
        line("simulation", False, f"{log} has no closing line")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("level", choices=sorted(WATCH))
    first.add_argument("--top")
    first.add_argument("--out", required=True)
    first.add_argument("--register", action="append", default=[])
    first.add_argument("netlist", nargs="+")
    second = commands.add_parser("judge")
    second.add_argument("out")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        arguments.top = arguments.top or arguments.level
        return prepare(arguments)
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
