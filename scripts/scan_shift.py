#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# cells that pass a scan bit on: (input pin, output pin, inverts)
PASSING = [
    (r"^(BUF|HB)", "A", "Y", False),
    (r"^(INV|CKINV)", "A", "Y", True),
    (r"^(DLL|DHL)", "D", "Q", False),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x")
# every clocked flop must be on a chain but the reset synchronizers, for which the kit has no scan twin
FLOP = re.compile(r"^(SDF|DFF)(?!ASRHQN)")
PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s")

# chains of each level in chip order: (instance or clock, chains)
TOP_ORDER = [("u_chan0", 8), ("u_chan1", 8), ("u_chan2", 8), ("u_chan3", 8), ("u_est", 8), ("clk_tx", 4), ("clk_rx", 2)]
CHAINS = {"dpd_channel": 8, "dpd_estimator": 8, "alphecca_dpd": 46}

# the shift pattern: alternating bits, then a marker that no shift by one or inversion reproduces
PATTERN = "10" * 12 + "0011101100011111" + "01" * 4


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def expand(expression, module):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, module))
        return bits
    match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if match:
        width, base, digits = int(match[1]), match[2], match[3].replace("_", "")
        value = bin(int(digits, 16))[2:] if base == "h" else digits
        return [f"1'b{bit}" for bit in value.zfill(width)[-width:]]
    if expression.startswith("\\"):
        return [clean(expression)]
    match = re.fullmatch(r"([\w$]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        high, low = int(match[2]), int(match[3])
        step = -1 if high >= low else 1
        return [f"{match[1]}[{bit}]" for bit in range(high, low + step, step)]
    match = re.fullmatch(r"([\w$]+)\s*\[(\d+)\]", expression)
    if match:
        return [f"{match[1]}[{match[2]}]"]
    if expression in module.widths:
        high, low = module.widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            head = re.match(r"module\s+([\w$]+)", statement)
            if head:
                module = modules[head[1]] = Module(head[1])
                continue
            if module is None:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in split_top(names):
                    name = clean(name)
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                left, right = expand(assign[1], module), expand(assign[2], module)
                module.assigns.extend(zip(left, right))
                continue
            instance = re.match(r"([\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                pins = {}
                for pin, expression in re.findall(r"\.([\w$]+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance[3]):
                    pins[pin] = expand(expression, module)
                module.instances.append((instance[1], clean(instance[2]), pins))
    return modules


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def passing(master):
    for pattern, source, sink, inverts in PASSING:
        if re.match(pattern, master):
            return source, sink, inverts
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.tables = {}

    def table(self, name):
        if name not in self.tables:
            self.tables[name] = self.trace(self.modules[name])
        return self.tables[name]

    def trace(self, module):
        sinks = {}
        for master, name, pins in module.instances:
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    sinks.setdefault(net, []).append((master, name, pin, len(nets) - 1 - bit, pins))
        for left, right in module.assigns:
            sinks.setdefault(right, []).append(("assign", left, "A", 0, {"A": [right], "Y": [left]}))

        drivers = {}
        for master, name, pins in module.instances:
            for pin in ("Y", "GCLK", "Q", "QN"):
                for net in pins.get(pin, []):
                    drivers[net] = (master, pins)
        for left, right in module.assigns:
            drivers[left] = ("assign", {"A": [right]})

        count = len(port_bits(module, "scan_in")) if "scan_in" in module.ports else 0
        outputs = {f"scan_out[{chain}]": chain for chain in range(count)}
        chains = [self.follow(sinks, drivers, outputs, chain, f"scan_in[{chain}]") for chain in range(count)]

        # spare flops have their clock tied off
        tied = {net for master, name, pins in module.instances if master.startswith("TIE") for nets in pins.values() for net in nets}
        clocked = set()
        for master, name, pins in module.instances:
            if FLOP.match(master):
                clock = pins.get("CLK", [])
                if clock and not clock[0].startswith("1'b") and clock[0] not in tied:
                    clocked.add(name)
        return {"chains": chains, "clocked": sorted(clocked)}

    # the port that a clock net comes from, through buffers, inverters and clock gates
    def clock_root(self, drivers, net):
        for _ in range(1000):
            master, pins = drivers.get(net, (None, {}))
            if master is None:
                return net
            if master.startswith("ICG"):
                net = pins.get("CLK", [net])[0]
            elif master == "assign" or passing(master):
                net = pins.get("A", [net])[0]
            else:
                return net
        return net

    # one step: the chain elements that a net reaches through buffers, inverters and lock-up latches
    def reach(self, sinks, outputs, net, inverted):
        found, seen, frontier, latches = [], set(), [(net, inverted)], 0
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("out", outputs[net], inverted, None))
            for master, name, pin, bit, pins in sinks.get(net, []):
                if master == "assign":
                    frontier.append((pins["Y"][0], inverted))
                    continue
                if SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", name, inverted, pins))
                    continue
                if master in self.modules:
                    if pin == "scan_in":
                        found.append(("block", (master, name, bit), inverted, pins))
                    continue
                through = passing(master)
                if through and pin == through[0] and pins.get(through[1]):
                    if master.startswith(("DLL", "DHL")):
                        latches += 1
                    frontier.append((pins[through[1]][0], inverted ^ through[2]))
        return found, latches

    def follow(self, sinks, drivers, outputs, chain, start):
        record = {"chain": chain, "flops": [], "blocks": [], "clocks": [], "length": 0, "inverted": False, "latches": 0,
                  "error": None}
        net, inverted = start, False
        for _ in range(1_000_000):
            found, latches = self.reach(sinks, outputs, net, inverted)
            record["latches"] += latches
            if not found:
                record["error"] = f"broken after {record['flops'][-1] if record['flops'] else 'scan_in'}: nothing on the chain reads {net}"
                return record
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:3])
                record["error"] = f"forks at {net} into {names}"
                return record
            kind, what, inverted, pins = found[0]
            if kind == "out":
                if what != chain:
                    record["error"] = f"ends at scan_out[{what}]"
                else:
                    record["inverted"] = inverted
                return record
            if kind == "flop":
                if what in record["flops"]:
                    record["error"] = f"loops at {what}"
                    return record
                record["flops"].append(what)
                record["length"] += 1
                root = self.clock_root(drivers, pins.get("CLK", ["none"])[0])
                if root not in record["clocks"]:
                    record["clocks"].append(root)
                inverted = not inverted
                output = pins.get("QN", [])
                if not output:
                    record["error"] = f"{what} has no output"
                    return record
                net = output[0]
                continue
            master, name, bit = what
            inner = self.table(master)["chains"]
            if bit >= len(inner) or inner[bit]["error"]:
                record["error"] = f"{name} chain {bit} is broken"
                return record
            record["blocks"].append([name, bit])
            record["length"] += inner[bit]["length"]
            record["latches"] += inner[bit]["latches"]
            inverted ^= inner[bit]["inverted"]
            outputs_of_block = pins.get("scan_out", [])
            net = outputs_of_block[len(outputs_of_block) - 1 - bit]
        record["error"] = "does not end"
        return record


# level checks on the traced chains
def judge_trace(level, tracer, top):
    items = []
    table = tracer.table(top)
    chains = table["chains"]
    items.append((f"{level} chains", len(chains) == CHAINS[level], f"{len(chains)} scan_in bits, {CHAINS[level]} expected"))
    on_chains = {}
    for record in chains:
        for flop in record["flops"]:
            on_chains[flop] = on_chains.get(flop, 0) + 1
    twice = [flop for flop, count in on_chains.items() if count > 1]
    missing = [flop for flop in table["clocked"] if flop not in on_chains]
    detail = f"{len(on_chains)} of {len(table['clocked'])} clocked flops of {top} on chains"
    if missing:
        detail += f", off every chain: {', '.join(missing[:3])}" + (f" and {len(missing) - 3} more" if len(missing) > 3 else "")
    if twice:
        detail += f", on two chains: {', '.join(twice[:3])}"
    items.append((f"{level} flops", not missing and not twice, detail))

    for record in chains:
        if len(record["clocks"]) > 1:
            items.append((f"chain {record['chain']} clocks", False, f"mixes {', '.join(record['clocks'])}"))

    if level == "alphecca_dpd":
        expected = []
        for owner, count in TOP_ORDER:
            expected.extend((owner, bit) for bit in range(count))
        for record, (owner, bit) in zip(chains, expected):
            blocks = record["blocks"]
            if owner.startswith("u_"):
                ok = blocks == [[owner, bit]] and not record["flops"]
                detail = f"passes {', '.join(f'{name} chain {inner}' for name, inner in blocks) or 'no partition'}, {owner} chain {bit} expected"
                if record["flops"]:
                    detail += f", with {len(record['flops'])} top flops"
            else:
                ok = not blocks and record["clocks"] == [owner]
                detail = f"{len(record['flops'])} top flops on {', '.join(record['clocks']) or 'no clock'}, {owner} expected"
                if blocks:
                    detail += f", passes {blocks}"
            if not record["error"]:
                items.append((f"chain {record['chain']} owner", ok, detail))
    return items


def prepare(arguments):
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for stale in ("trace.json", "files.f", "sim.log"):
        if os.path.exists(f"{out}/{stale}"):
            os.remove(f"{out}/{stale}")
    missing = [path for path in arguments.netlist if not os.path.exists(path)]
    if missing:
        json.dump({"missing": missing}, open(f"{out}/trace.json", "w"))
        print(f"missing input: {', '.join(missing)}")
        return 0

    # physical cells have no function and only slow the simulator down
    files = []
    for index, path in enumerate(arguments.netlist):
        kept = f"{out}/netlist_{index}.v"
        with open(path) as source, open(kept, "w") as sink:
            for line in source:
                if not PHYSICAL.match(line):
                    sink.write(line)
        files.append(kept)

    modules = read_netlists(files)
    tracer = Tracer(modules)
    top = arguments.top
    if top not in modules:
        json.dump({"missing": [f"module {top}"]}, open(f"{out}/trace.json", "w"))
        return 0
    items = judge_trace(arguments.level, tracer, top)
    chains = tracer.table(top)["chains"]

    lengths = [record["length"] if not record["error"] else -1 for record in chains]
    inverted = [int(record["inverted"]) for record in chains]
    count = len(chains)
    module = modules[top]
    connections = []
    for port, kind in module.ports.items():
        if kind != "input":
            if port == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if port.startswith("clk"):
            value = "clock"
        elif port in ("test_mode", "scan_en") or port.startswith("rst"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f".{port}({value})")
    with open(f"{out}/scan_harness.sv", "w") as sink:
        sink.write("package scan_chains;\n")
        sink.write(f"  localparam int CHAINS = {count};\n")
        sink.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        sink.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(value) for value in inverted)}}};\n")
        sink.write(f"  localparam int PATTERN_BITS = {len(PATTERN)};\n")
        sink.write(f"  localparam bit [PATTERN_BITS-1:0] PATTERN = {len(PATTERN)}'b{PATTERN[::-1]};\n")
        sink.write("endpackage\n\n")
        sink.write(f"module scan_harness (input logic clock, input logic [{count - 1}:0] scan_in, output wire [{count - 1}:0] scan_out);\n")
        sink.write(f"  {top} dut (\n    " + ",\n    ".join(connections) + ");\n")
        sink.write("endmodule\n")
    with open(f"{out}/files.f", "w") as sink:
        sink.write("\n".join(files + [f"{out}/scan_harness.sv"]) + "\n")
    json.dump({"level": arguments.level, "chains": chains, "items": items}, open(f"{out}/trace.json", "w"))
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

    trace = json.load(open(f"{out}/trace.json")) if os.path.exists(f"{out}/trace.json") else {"missing": ["trace"]}
    if "missing" in trace:
        line("inputs", False, f"missing {', '.join(trace['missing'])}")
        print(f"{passed} passed, {failed} failed")
        return 1
    for name, ok, detail in trace["items"]:
        line(name, ok, detail)

    results = {}
    finished = False
    log = f"{out}/sim.log"
    if os.path.exists(log):
        for text in open(log):
            match = re.match(r"scan chain (\d+) (pass|fail)(.*)$", text.strip())
            if match:
                results[int(match[1])] = (match[2] == "pass", match[3].lstrip(": ").strip())
            if text.strip() == "scan shift finished":
                finished = True
    for record in trace["chains"]:
        chain = record["chain"]
        if record["error"]:
            line(f"chain {chain}", False, record["error"])
            continue
        shape = f"{record['length']} flops, {'inverting' if record['inverted'] else 'not inverting'}, {record['latches']} lock-up latches"
        if chain not in results:
            line(f"chain {chain}", False, f"{shape}, no result from the simulation")
            continue
        ok, detail = results[chain]
        line(f"chain {chain}", ok, f"{shape}, " + (f"pattern arrived after exactly {record['length']} shifts" if ok else detail))
    if not finished:
        line("simulation", False, f"{log} has no closing line")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("level", choices=sorted(CHAINS))
    first.add_argument("--top")
    first.add_argument("--out", required=True)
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
