#!/usr/bin/env python3
"""Netlists, cell functions and signatures by random simulation; a patched netlist compared with
the netlist of the changed RTL, endpoint by endpoint."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# signatures this close to a constant are too rare to trust as a match
RARE = 24


# cell library

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            pin = None
            for line in stream:
                text = line.strip()
                header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
                if header:
                    kind, name = header.group(1), header.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {"pins": {}, "state": None, "clock_gate": False})
                    elif kind in ("pin", "bus") and len(stack) == 3 and cell is not None:
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
                    elif kind in ("ff", "latch") and len(stack) == 3:
                        names = [item.strip() for item in name.split(",")]
                        cell["state"] = {"kind": kind, "vars": names}
                    extra = text.count("{") - 1
                    stack.extend(["group"] * extra)
                    for _ in range(text.count("}")):
                        stack.pop()
                    continue
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 3 and stack[-1] in ("pin", "bus") and pin is not None:
                        if key in ("direction", "function"):
                            pin[key] = value
                        elif key == "clock" and value == "true":
                            pin["clock"] = True
                    elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                        cell["state"][key] = value
                    elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = True
                for _ in range(text.count("{")):
                    stack.append("group")
                for _ in range(text.count("}")):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
                if len(stack) < 3:
                    pin = None
    return cells


def python_expression(function):
    return "(" + function.replace("!", "~").replace("*", "&").replace("+", "|") + ") & MASK"


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.compiled = {}

    def lookup(self, master):
        if master in self.cells:
            return self.cells[master]
        plain = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", master)
        return self.cells.get(plain)

    def kind(self, master):
        cell = self.lookup(master)
        if cell is None:
            return "block"
        if cell["clock_gate"]:
            return "clock_gate"
        if cell["state"]:
            return "state"
        if not any(pin["direction"] == "output" for pin in cell["pins"].values()):
            return "physical"
        return "logic"

    def inputs(self, master):
        cell = self.lookup(master)
        return sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")

    def outputs(self, master):
        cell = self.lookup(master)
        return sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "output")

    def function_key(self, master):
        cell = self.lookup(master)
        return (tuple(self.inputs(master)),
                tuple((name, cell["pins"][name]["function"]) for name in self.outputs(master)))

    def evaluate(self, master, pin, values):
        key = (master, pin)
        code = self.compiled.get(key)
        if code is None:
            function = self.lookup(master)["pins"][pin]["function"]
            code = compile(python_expression(function), key[0] + "/" + pin, "eval")
            self.compiled[key] = code
        values["MASK"] = MASK
        return eval(code, {}, values)

    def state_polarity(self, master):
        """1 if the state variable holds D (scan enable low), 0 if it holds !D."""
        state = self.lookup(master)["state"]
        text = state.get("next_state") or state.get("data_in")
        values = {"D": MASK, "SE": 0, "SI": 0}
        return eval(python_expression(text), {}, dict(values, MASK=MASK)) == MASK

    def state_output(self, master, pin, stored):
        cell = self.lookup(master)
        variables = cell["state"]["vars"]
        held = stored if self.state_polarity(master) else (~stored & MASK)
        values = {variables[0]: held, variables[1]: ~held & MASK}
        function = cell["pins"][pin]["function"]
        return eval(python_expression(function), {}, dict(values, MASK=MASK))

    def clock_pins(self, master):
        cell = self.lookup(master)
        return {name for name, pin in cell["pins"].items() if pin["clock"]}


# netlists

def plain_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip(), True
    return token, False


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.escaped = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//.*", "", text)
        body = text[text.index(");") + 2:]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self._declare(words[0], words[1])
                continue
            if words[0] in ("wire", "endmodule", "module", "assign"):
                continue
            self._instance(statement)
        self.drivers = {}
        self.loads = defaultdict(list)

    @staticmethod
    def _statements(body):
        start = 0
        depth = 0
        escaped = False
        for index, char in enumerate(body):
            if char == "\\":
                escaped = True
            elif escaped and char.isspace():
                escaped = False
            elif not escaped and char == "(":
                depth += 1
            elif not escaped and char == ")":
                depth -= 1
            elif not escaped and char == ";" and depth == 0:
                yield body[start:index].strip()
                start = index + 1

    def _declare(self, direction, text):
        match = re.match(r"(\[(\d+):(\d+)\])?\s*(.+)", text.strip())
        names = [name.strip() for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
            else:
                self.ports[name] = direction

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("cannot read: " + statement[:120])
        master = match.group(1)
        name, escaped = plain_name(match.group(2))
        self.escaped[name] = escaped
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", match.group(3)):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = [part for part in re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1])]
                width = len(parts)
                for index, part in enumerate(parts):
                    net, net_escaped = plain_name(part)
                    pins["%s[%d]" % (pin, width - 1 - index)] = net
                    self.escaped[net] = net_escaped
            else:
                net, net_escaped = plain_name(value)
                pins[pin] = net
                self.escaped[net] = net_escaped
        self.instances[name] = {"master": master, "pins": pins}

    def connect(self, library):
        self.library = library
        for name, inst in self.instances.items():
            kind = library.kind(inst["master"]) if inst["pins"] else "physical"
            inst["kind"] = kind
            if kind == "physical":
                continue
            if kind == "block":
                outputs = {pin for pin in inst["pins"] if pin.split("[")[0] in self.block_outputs}
            else:
                outputs = set(library.outputs(inst["master"]))
            for pin, net in inst["pins"].items():
                if pin.split("[")[0] in outputs or pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    # unused cells: every input on a tie cell's output and no output loaded
    def spares(self):
        found = set()
        for name, inst in self.instances.items():
            if inst["kind"] not in ("logic", "state"):
                continue
            inputs = self.library.inputs(inst["master"])
            if not inputs:
                continue
            tied = all(pin in inst["pins"] and self.drivers.get(inst["pins"][pin], ("port",))[0] != "port"
                       and self.instances[self.drivers[inst["pins"][pin]][0]]["master"].startswith("TIE")
                       for pin in inputs)
            loaded = any(pin in inst["pins"] and (self.loads.get(inst["pins"][pin]) or inst["pins"][pin] in self.ports)
                         for pin in self.library.outputs(inst["master"]))
            if tied and not loaded:
                found.add(name)
        return found

    def odb_name(self, name):
        if self.escaped.get(name):
            return name.replace("[", "\\[").replace("]", "\\]")
        return name


def seed_value(name, salt):
    digest = hashlib.sha256((salt + "/" + name).encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


def simulate(netlist, library, salt, substitute=None):
    substitute = substitute or {}
    values = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            values[port] = seed_value(port, salt)
    order = []
    pending = {}
    waiting = defaultdict(list)
    for name, inst in netlist.instances.items():
        kind = inst["kind"]
        if kind in ("state", "block", "clock_gate"):
            for pin, net in inst["pins"].items():
                if netlist.drivers.get(net) != (name, pin):
                    continue
                if kind == "state":
                    stored = seed_value(substitute.get(name, name), salt)
                    values[net] = library.state_output(inst["master"], pin, stored)
                else:
                    values[net] = seed_value(name + "/" + pin, salt)
        elif kind == "logic":
            inputs = [inst["pins"][pin] for pin in library.inputs(inst["master"]) if pin in inst["pins"]]
            count = 0
            for net in inputs:
                if net in netlist.drivers and netlist.drivers[net][0] != "port":
                    driver = netlist.instances[netlist.drivers[net][0]]
                    if driver["kind"] == "logic":
                        waiting[net].append(name)
                        count += 1
            pending[name] = count
            if count == 0:
                order.append(name)
    index = 0
    while index < len(order):
        name = order[index]
        index += 1
        inst = netlist.instances[name]
        master = inst["master"]
        env = {pin: values.get(inst["pins"].get(pin), 0) for pin in library.inputs(master)}
        for pin in library.outputs(master):
            net = inst["pins"].get(pin)
            if net is None:
                continue
            values[net] = library.evaluate(master, pin, dict(env))
            for follower in waiting.get(net, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    order.append(follower)
    stuck = [name for name, count in pending.items() if count > 0]
    if stuck:
        raise SystemExit("eco: combinational loop through %d cells, such as %s" % (len(stuck), stuck[0]))
    return values


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or WIDTH - ones < RARE


# endpoints: register data, clock gate enables, macro inputs and output ports

def endpoints(netlist, library, ignored_ports):
    points = {}
    for name, inst in netlist.instances.items():
        kind = inst["kind"]
        if kind == "state":
            if "D" in inst["pins"]:
                points[(name, "D")] = inst["pins"]["D"]
        elif kind == "clock_gate":
            for pin in ("ENA", "SE"):
                if pin in inst["pins"]:
                    points[(name, pin)] = inst["pins"][pin]
        elif kind == "block":
            for pin, net in inst["pins"].items():
                if netlist.drivers.get(net) != (name, pin):
                    points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in ignored_ports):
            points[("port", port)] = port
    return points


def read_def_places(path):
    places = {}
    dbu = 1000.0
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(4)) / dbu, int(match.group(5)) / dbu)
    return places


def verify(arguments):
    library = Library(read_liberty(arguments.liberty))
    patched = Netlist(arguments.verify)
    # spares that became registers keep their names; they are compared as the registers they are
    for item in arguments.alias:
        spare, register = item.split("=", 1)
        if spare not in patched.instances:
            raise SystemExit("verify: no cell %s in %s" % (spare, arguments.verify))
        patched.instances[register] = patched.instances.pop(spare)
    new = Netlist(arguments.new)
    for netlist in (patched, new):
        netlist.block_outputs = {"rd_out"}
        netlist.connect(library)
    patched_values = simulate(patched, library, "verify")
    new_values = simulate(new, library, "verify")
    patched_points = endpoints(patched, library, arguments.ignore_port)
    new_points = endpoints(new, library, arguments.ignore_port)
    missing = sorted(key for key in new_points if key not in patched_points)
    different = sorted(key for key, net in new_points.items()
                       if key in patched_points and patched_values.get(patched_points[key]) != new_values.get(net))
    print("verify: %d endpoints, %d missing, %d different" % (len(new_points), len(missing), len(different)))
    for key in (missing + different)[:20]:
        print("  %s/%s" % key)
    return 1 if missing or different else 0


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verify", required=True, help="patched netlist, compared with the new one by simulation")
    parser.add_argument("--ignore-port", action="append", default=[])
    parser.add_argument("--alias", action="append", default=[], help="SPARE=REGISTER")
    return verify(parser.parse_args(argv))


if __name__ == "__main__":
    sys.exit(main())
