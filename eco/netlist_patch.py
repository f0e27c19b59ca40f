#!/usr/bin/env python3
"""Functional patch of a placed netlist towards the netlist of changed RTL, by signatures."""

import argparse
import gzip
import hashlib
import math
import random
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# signatures this close to a constant are too rare to trust as a match
RARE = 24
FANOUT_FOR_PLACEMENT = 24
SPARE_REACH = 12.0
ANCHOR_WEIGHT = 8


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


class Patch:
    def __init__(self, base, new, library, places, substitute, log):
        self.base = base
        self.base_spares = base.spares()
        self.new = new
        self.library = library
        self.places = places
        self.log = log
        self.substitute = substitute
        self.base_values = simulate(base, library, "s")
        self.new_values = simulate(new, library, "s")
        reverse = {old: replacement for replacement, old in substitute.items()}
        self.substituted_values = simulate(base, library, "s", reverse)
        self.table = defaultdict(list)
        self.table_substituted = defaultdict(list)
        port_nets = set(base.ports)
        for net, value in self.base_values.items():
            if rare(value) or net in port_nets or self.clock_net(net):
                continue
            self.table[value].append(net)
            other = self.substituted_values.get(net, value)
            if other != value:
                self.table_substituted[other].append(net)
        self.cells = {}
        self.nets = {}
        self.flops = {}
        self.memo_new = {}
        self.memo_base = {}
        self.reconnect = {}
        self.bits = {}
        self.support_memo = {id(base): {}, id(new): {}}
        added = [name for name, inst in new.instances.items() if inst["kind"] == "state" and name not in base.instances]
        self.tainted = self.fanout(added)
        self.tainted_plain = self.fanout([name for name in added if name not in substitute])
        self.counter = 0

    # nets of the new netlist that a new register reaches through logic, which no base net can stand for
    # however rarely the difference shows in simulation
    def fanout(self, registers):
        reached = set()
        queue = []
        for name in registers:
            inst = self.new.instances[name]
            for pin in self.library.outputs(inst["master"]):
                if pin in inst["pins"]:
                    queue.append(inst["pins"][pin])
        while queue:
            net = queue.pop()
            if net in reached:
                continue
            reached.add(net)
            for inst, pin in self.new.loads.get(net, ()):
                if inst == "port" or self.new.instances[inst]["kind"] != "logic":
                    continue
                cell = self.new.instances[inst]
                for output in self.library.outputs(cell["master"]):
                    if output in cell["pins"]:
                        queue.append(cell["pins"][output])
        return reached

    # registers, macro outputs and ports that a net depends on, as a bit mask; a base net whose
    # signature matches only by chance differs here, as a reset net that also carries a rare decode
    def support(self, netlist, net):
        memo = self.support_memo[id(netlist)]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                memo[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port" or netlist.instances[inst]["kind"] != "logic":
                key = inst if inst != "port" else "port:" + pin
                if inst != "port" and netlist.instances[inst]["kind"] == "block":
                    key = inst + "/" + pin
                memo[current] = 1 << self.bits.setdefault(key, len(self.bits))
                stack.pop()
                continue
            cell = netlist.instances[inst]
            inputs = [cell["pins"][name] for name in self.library.inputs(cell["master"]) if name in cell["pins"]]
            pending = [item for item in inputs if item not in memo]
            if pending:
                stack.extend(pending)
                continue
            mask = 0
            for item in inputs:
                mask |= memo[item]
            memo[current] = mask
            stack.pop()
        return memo[net]

    def base_support(self, net, substituted=False):
        mask = self.support(self.base, net)
        if substituted:
            for new, old in self.substitute.items():
                bit = 1 << self.bits.setdefault(old, len(self.bits))
                if mask & bit:
                    mask = (mask & ~bit) | (1 << self.bits.setdefault(new, len(self.bits)))
        return mask

    def clock_net(self, net):
        for inst, pin in self.base.loads.get(net, ()):
            if inst != "port" and self.base.instances[inst]["kind"] in ("state", "clock_gate") \
                    and pin in self.library.clock_pins(self.base.instances[inst]["master"]):
                return True
        return False

    def place_of(self, inst):
        return self.places.get(self.base.odb_name(inst))

    def new_net(self, hint):
        self.counter += 1
        name = "eco_net_%d" % self.counter
        self.nets[name] = hint
        return ("eco", name)

    def new_cell(self, master, origin, source):
        self.counter += 1
        name = "eco_cell_%d" % self.counter
        self.cells[name] = {"master": master, "pins": {}, "origin": origin, "source": source}
        return name

    # among base nets of equal signature, the one driven nearest to the load serves
    def nearest(self, nets, anchor):
        def distance(net):
            driver = self.base.drivers.get(net)
            place = self.place_of(driver[0]) if driver and driver[0] != "port" else None
            return math.dist(anchor, place) if place and anchor else 1e9
        return min(nets, key=distance)

    # new registers start beside the register they take the place of, or else beside the
    # registers of their module on the same clock
    def flop_start(self, name):
        old = self.substitute.get(name)
        if old and self.place_of(old):
            return self.place_of(old)
        clock = self.new.instances[name]["pins"]["CLK"]
        mates = [inst for inst, pin in self.new.loads[clock] if inst in self.base.instances and self.place_of(inst)]
        prefix = name.rsplit(".", 1)[0] if "." in name else ""
        near = [inst for inst in mates if prefix and inst.startswith(prefix + ".")] or mates
        points = [self.place_of(inst) for inst in near]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # a net of the new netlist, as a base net or a net of copied cells
    def resolve_new(self, net, anchor):
        if net in self.memo_new:
            return self.memo_new[net]
        value = self.new_values[net]
        result = None
        if not rare(value) and net not in self.tainted_plain:
            wanted = self.support(self.new, net)
            plain = [item for item in self.table.get(value, ()) if self.base_support(item) == wanted]
            substituted = [item for item in self.table_substituted.get(value, ())
                           if self.base_support(item, True) == wanted]
            if plain and net not in self.tainted:
                result = ("base", self.nearest(plain, anchor))
            elif substituted:
                result = self.realize_substituted(self.nearest(substituted, anchor))
        if result is None:
            driver = self.new.drivers.get(net)
            if driver is None:
                raise SystemExit("eco: net %s of the new netlist has no driver" % net)
            inst, pin = driver
            if inst == "port":
                result = ("base", net)
            else:
                kind = self.new.instances[inst]["kind"]
                if kind in ("state", "block", "clock_gate") and inst in self.base.instances:
                    result = ("base", self.base.instances[inst]["pins"][pin])
                elif kind == "state":
                    result = self.flop_output(inst, pin)
                elif kind == "logic":
                    result = self.copy_new(inst, pin, anchor)
                else:
                    raise SystemExit("eco: cannot copy %s (%s)" % (inst, kind))
        self.memo_new[net] = result
        return result

    def flop_output(self, inst, pin):
        if inst not in self.flops:
            self.flops[inst] = {"outputs": {}, "D": None, "start": self.flop_start(inst)}
            master = self.new.instances[inst]["master"]
            for output in self.library.outputs(master):
                self.flops[inst]["outputs"][output] = self.new_net(inst + "/" + output)
            self.flops[inst]["D"] = self.resolve_new(self.new.instances[inst]["pins"]["D"], self.flops[inst]["start"])
        return self.flops[inst]["outputs"][pin]

    def copy_new(self, inst, pin, anchor):
        source = self.new.instances[inst]
        master = source["master"]
        name = self.new_cell(master, "new", inst)
        self.cells[name]["anchor"] = anchor
        outputs = {}
        for output in self.library.outputs(master):
            if output in source["pins"]:
                outputs[output] = self.new_net(name + "/" + output)
                self.cells[name]["pins"][output] = outputs[output]
                self.memo_new[source["pins"][output]] = outputs[output]
        for input_pin in self.library.inputs(master):
            if input_pin in source["pins"]:
                self.cells[name]["pins"][input_pin] = self.resolve_new(source["pins"][input_pin], anchor)
        return outputs[pin]

    # a base net with the substituted register in place of the old one
    def realize_substituted(self, net):
        if net in self.memo_base:
            return self.memo_base[net]
        if self.substituted_values.get(net) == self.base_values.get(net):
            return ("base", net)
        inst, pin = self.base.drivers[net]
        if inst in self.substitute.values():
            replacement = [new for new, old in self.substitute.items() if old == inst][0]
            result = self.flop_output(replacement, pin)
        else:
            source = self.base.instances[inst]
            if source["kind"] != "logic":
                raise SystemExit("eco: %s changes but is no gate" % inst)
            master = source["master"]
            name = self.new_cell(master, "base", inst)
            self.cells[name]["anchor"] = self.place_of(inst)
            result = None
            for output in self.library.outputs(master):
                if output in source["pins"]:
                    eco = self.new_net(name + "/" + output)
                    self.cells[name]["pins"][output] = eco
                    self.memo_base[source["pins"][output]] = eco
                    if output == pin:
                        result = eco
            for input_pin in self.library.inputs(master):
                if input_pin in source["pins"]:
                    self.cells[name]["pins"][input_pin] = self.realize_substituted(source["pins"][input_pin])
        self.memo_base[net] = result
        return result

    def run(self, ignored_ports):
        base_points = endpoints(self.base, self.library, ignored_ports)
        new_points = endpoints(self.new, self.library, ignored_ports)
        changed = []
        for key, net in sorted(new_points.items()):
            if key not in base_points:
                continue
            base_net = base_points[key]
            wanted = self.support(self.new, net)
            if self.base_values.get(base_net) == self.new_values.get(net) and net not in self.tainted \
                    and self.base_support(base_net) == wanted:
                continue
            changed.append(key)
            if self.substituted_values.get(base_net) == self.new_values.get(net) and net not in self.tainted_plain \
                    and self.base_support(base_net, True) == wanted:
                target = self.realize_substituted(base_net)
            else:
                target = self.resolve_new(net, self.place_of(key[0]) if key[0] != "port" else None)
            if target != ("base", base_net):
                self.reconnect[key] = target
        for key in sorted(new_points):
            inst = key[0]
            if key not in base_points and inst != "port" and self.new.instances[inst]["kind"] == "state":
                self.flop_output(inst, self.library.outputs(self.new.instances[inst]["master"])[0])
        self.log("endpoints: %d compared, %d changed, %d rewired" % (len(new_points), len(changed), len(self.reconnect)))
        for key in changed:
            self.log("  changed %s/%s" % key)
        return changed

    # base gates without a load after the changes
    def sweep(self):
        loads = {net: len(items) for net, items in self.base.loads.items()}
        for (inst, pin), target in self.reconnect.items():
            old = self.base.instances[inst]["pins"][pin] if inst != "port" else pin
            loads[old] -= 1
        for cell in self.cells.values():
            for pin, net in cell["pins"].items():
                if net[0] == "base" and pin in self.library.inputs(cell["master"]):
                    loads[net[1]] = loads.get(net[1], 0) + 1
        for flop in self.flops.values():
            if flop["D"][0] == "base":
                loads[flop["D"][1]] = loads.get(flop["D"][1], 0) + 1
        dead = set()
        queue = [net for net, count in loads.items() if count == 0]
        while queue:
            net = queue.pop()
            driver = self.base.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in dead:
                continue
            inst = driver[0]
            source = self.base.instances[inst]
            if source["kind"] != "logic" or inst in self.base_spares:
                continue
            outputs = [source["pins"][pin] for pin in self.library.outputs(source["master"]) if pin in source["pins"]]
            if any(loads.get(output, 0) > 0 or output in self.base.ports for output in outputs):
                continue
            dead.add(inst)
            for pin in self.library.inputs(source["master"]):
                if pin in source["pins"]:
                    loads[source["pins"][pin]] -= 1
                    if loads[source["pins"][pin]] == 0:
                        queue.append(source["pins"][pin])
        return dead

    # a copy of a dead base gate takes that gate's place and output net
    def merge(self, dead):
        merged = {}
        for name, cell in self.cells.items():
            if cell["origin"] == "base" and cell["source"] in dead:
                merged[name] = cell["source"]
        renames = {}
        for name, source in merged.items():
            for pin, net in self.cells[name]["pins"].items():
                if pin in self.library.outputs(self.cells[name]["master"]):
                    renames[net] = ("base", self.base.instances[source]["pins"][pin])
        return merged, renames


def verify(arguments):
    library = Library(read_liberty(arguments.liberty))
    patched = Netlist(arguments.verify)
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
    parser.add_argument("--base", help="placed netlist")
    parser.add_argument("--base-def")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verify", help="patched netlist, compared with the new one by simulation alone")
    parser.add_argument("--substitute", action="append", default=[],
                        help="NEW=OLD: a new register that takes an old one's place in unchanged logic")
    parser.add_argument("--ignore-port", action="append", default=[])
    parser.add_argument("--tcl")
    parser.add_argument("--log")
    parser.add_argument("--limit", type=int, default=300)
    arguments = parser.parse_args(argv)
    if arguments.verify:
        return verify(arguments)

    lines = []

    def log(text):
        lines.append(text)
        print(text)

    library = Library(read_liberty(arguments.liberty))
    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    for netlist in (base, new):
        netlist.block_outputs = {"rd_out"}
        netlist.connect(library)
    places = read_def_places(arguments.base_def)
    missing = [name for name, inst in base.instances.items() if base.odb_name(name) not in places and inst["kind"] != "physical"]
    if missing:
        raise SystemExit("eco: %d cells of the netlist are not placed in the DEF, such as %s" % (len(missing), missing[0]))

    substitute = dict(item.split("=", 1) for item in arguments.substitute)
    patch = Patch(base, new, library, places, substitute, log)
    patch.run(arguments.ignore_port)
    dead = patch.sweep()
    merged, renames = patch.merge(dead)
    log("cells: %d copied, %d of them into the place of a removed gate; %d removed; %d new registers"
        % (len(patch.cells), len(merged), len(dead - set(merged.values())), len(patch.flops)))
    write_tcl(patch, dead, merged, renames, arguments, log)
    with open(arguments.log, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_tcl(patch, dead, merged, renames, arguments, log):
    base = patch.base
    library = patch.library

    def final(net):
        return renames.get(net, net)

    # locations: base cells stay, new cells go to the mean of what their nets join
    fixed = {}
    for name in base.instances:
        place = patch.place_of(name)
        if place:
            fixed[("base", name)] = place
    for name, source in merged.items():
        fixed[("cell", name)] = patch.place_of(source)
    movable = [("cell", name) for name in patch.cells if name not in merged] + [("flop", name) for name in patch.flops]
    members = defaultdict(list)
    for name, cell in patch.cells.items():
        for pin, net in cell["pins"].items():
            members[final(net)].append(("cell", name))
    for name, flop in patch.flops.items():
        for net in list(flop["outputs"].values()) + [flop["D"]]:
            members[final(net)].append(("flop", name))
    for (inst, pin), net in patch.reconnect.items():
        if inst != "port":
            members[final(net)].append(("base", inst))
    for net in list(members):
        if net[0] == "base":
            driver = base.drivers.get(net[1])
            if driver and driver[0] != "port":
                members[net].append(("base", driver[0]))
            if len(base.loads.get(net[1], ())) <= FANOUT_FOR_PLACEMENT:
                members[net].extend(("base", inst) for inst, _ in base.loads.get(net[1], ()) if inst != "port")
    # each new cell is held towards the register or gate that it serves, so that a cone stays
    # beside its register and not halfway to every net that it joins
    start = {("flop", name): flop["start"] for name, flop in patch.flops.items()}
    for name, cell in patch.cells.items():
        if cell.get("anchor"):
            start[("cell", name)] = cell["anchor"]
    position = dict(fixed)
    centre = (sum(x for x, _ in fixed.values()) / len(fixed), sum(y for _, y in fixed.values()) / len(fixed))
    for item in movable:
        position[item] = start.get(item, centre)
    links = defaultdict(set)
    for net, items in members.items():
        if len(items) > FANOUT_FOR_PLACEMENT:
            continue
        for item in items:
            links[item].update(other for other in items if other != item)
    for _ in range(200):
        for item in movable:
            others = [position[other] for other in links[item] if other in position]
            if item in start:
                others = others + [start[item]] * ANCHOR_WEIGHT
            if others:
                position[item] = (sum(x for x, _ in others) / len(others), sum(y for _, y in others) / len(others))

    # spare cells of the same function close by take the place of new cells
    spares = {name: base.instances[name] for name in sorted(patch.base_spares) if name not in dead}
    used = {}
    for item in sorted(movable, key=lambda item: item[1]):
        kind, name = item
        master = patch.cells[name]["master"] if kind == "cell" else "SDFHx1_ASAP7_75t_R"
        key = library.function_key(master) if kind == "cell" else "scan flop"
        best = None
        for spare, inst in spares.items():
            if spare in used.values():
                continue
            spare_key = library.function_key(inst["master"]) if inst["kind"] == "logic" else (
                "scan flop" if inst["master"].startswith("SDFH") else None)
            if spare_key != key:
                continue
            distance = math.dist(position[item], patch.place_of(spare))
            if distance <= SPARE_REACH and (best is None or distance < best[0]):
                best = (distance, spare)
        if best:
            used[item] = best[1]
            position[item] = patch.place_of(best[1])

    # scan: each new register goes into a chain link between two registers of its clock net
    chain = {}
    for name, inst in base.instances.items():
        if inst["kind"] == "state" and "SI" in inst["pins"]:
            driver = base.drivers.get(inst["pins"]["SI"])
            if driver and driver[0] != "port" and base.instances[driver[0]]["kind"] == "state":
                chain[name] = driver[0]
    flop_clock = {}
    flop_link = {}
    taken = set()
    for name in sorted(patch.flops):
        here = position[("flop", name)]
        clock = patch.new.instances[name]["pins"]["CLK"]
        mates = sorted((inst for inst, pin in patch.new.loads[clock] if inst in base.instances and patch.place_of(inst)),
                       key=lambda inst: math.dist(here, patch.place_of(inst)))
        for mate in mates:
            leaf = base.instances[mate]["pins"]["CLK"]
            links = [inst for inst, source in chain.items()
                     if inst not in taken
                     and base.instances[inst]["pins"].get("CLK") == leaf
                     and base.instances[source]["pins"].get("CLK") == leaf
                     and base.instances[inst]["master"].startswith("SDFH")
                     and base.instances[source]["master"].startswith("SDFH")]
            if links:
                after = min(links, key=lambda inst: math.dist(here, patch.place_of(inst)))
                flop_clock[name] = leaf
                flop_link[name] = after
                taken.add(after)
                break
        if name not in flop_link:
            raise SystemExit("eco: no scan link on a clock net of %s" % name)

    out = []
    emit = out.append
    emit("set block [ord::get_db_block]")
    emit("set db [ord::get_db]")
    emit("set eco_added {}")
    emit("set eco_spares {}")
    emit("set eco_removed 0")
    emit("set eco_touched {}")
    emit("")

    def tcl(name):
        return "{" + name + "}"

    def net_ref(net):
        kind, name = net
        if kind == "base":
            return "[eco_base_net %s]" % tcl(base.odb_name(name))
        return "[eco_net %s]" % tcl(name)

    emit("proc eco_base_net {name} {")
    emit("  set net [[ord::get_db_block] findNet $name]")
    emit("  if {$net eq \"NULL\"} { error \"eco: no net $name\" }")
    emit("  lappend ::eco_touched $name")
    emit("  return $net")
    emit("}")
    emit("proc eco_net {name} {")
    emit("  set block [ord::get_db_block]")
    emit("  set net [$block findNet $name]")
    emit("  if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }")
    emit("  lappend ::eco_touched $name")
    emit("  return $net")
    emit("}")
    emit("proc eco_inst {name} {")
    emit("  set inst [[ord::get_db_block] findInst $name]")
    emit("  if {$inst eq \"NULL\"} { error \"eco: no cell $name\" }")
    emit("  return $inst")
    emit("}")
    emit("proc eco_pin {inst pin net} {")
    emit("  set iterm [$inst findITerm $pin]")
    emit("  set old [$iterm getNet]")
    emit("  if {$old ne \"NULL\"} {")
    emit("    lappend ::eco_touched [$old getName]")
    emit("    $iterm disconnect")
    emit("  }")
    emit("  $iterm connect $net")
    emit("}")
    emit("proc eco_spare {name} {")
    emit("  set inst [eco_inst $name]")
    emit("  $inst setDoNotTouch 0")
    emit("  foreach iterm [$inst getITerms] {")
    emit("    set net [$iterm getNet]")
    emit("    if {$net ne \"NULL\" && ![$net isSpecial]} {")
    emit("      $net setDoNotTouch 0")
    emit("      $iterm disconnect")
    emit("      $net setDoNotTouch 1")
    emit("    }")
    emit("  }")
    emit("  lappend ::eco_spares $name")
    emit("  return $inst")
    emit("}")
    emit("proc eco_create {master name x y} {")
    emit("  set block [ord::get_db_block]")
    emit("  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]")
    emit("  set dbu [$block getDbUnitsPerMicron]")
    emit("  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]")
    emit("  $inst setPlacementStatus PLACED")
    emit("  lappend ::eco_added $name")
    emit("  return $inst")
    emit("}")
    emit("")

    count_added = 0
    count_spares = 0

    # new registers
    emit("# new registers, scan flops on the clock net of a neighbour")
    for name in sorted(patch.flops):
        flop = patch.flops[name]
        odb = name.replace("[", "\\[").replace("]", "\\]")
        item = ("flop", name)
        if item in used:
            emit("set inst [eco_spare %s]" % tcl(used[item]))
            emit("$inst rename %s" % tcl(odb))
            count_spares += 1
        else:
            x, y = position[item]
            emit("set inst [eco_create SDFHx1_ASAP7_75t_R %s %.3f %.3f]" % (tcl(odb), x, y))
            count_added += 1
        emit("eco_pin $inst CLK %s" % net_ref(("base", flop_clock[name])))
        emit("eco_pin $inst D %s" % net_ref(final(flop["D"])))
        after = base.instances[flop_link[name]]
        emit("eco_pin $inst SE %s" % net_ref(("base", after["pins"]["SE"])))
        emit("eco_pin $inst SI %s" % net_ref(("base", after["pins"]["SI"])))
        emit("eco_pin $inst QN %s" % net_ref(final(flop["outputs"]["QN"])))
        emit("eco_pin [eco_inst %s] SI %s" % (tcl(base.odb_name(flop_link[name])), net_ref(final(flop["outputs"]["QN"]))))
        log("register %s: %s, clock %s, scan before %s" % (
            name, "spare " + used[item] if item in used else "new cell", flop_clock[name], flop_link[name]))

    # gates
    emit("")
    emit("# copied gates")
    rewired_pins = 0
    for name in sorted(patch.cells, key=lambda text: int(text.rsplit("_", 1)[1])):
        cell = patch.cells[name]
        item = ("cell", name)
        if name in merged:
            source = merged[name]
            emit("set inst [eco_inst %s]" % tcl(base.odb_name(source)))
            for pin in library.inputs(cell["master"]):
                if pin not in cell["pins"]:
                    continue
                net = final(cell["pins"][pin])
                if net != ("base", base.instances[source]["pins"][pin]):
                    emit("eco_pin $inst %s %s" % (pin, net_ref(net)))
                    rewired_pins += 1
            continue
        if item in used:
            emit("set inst [eco_spare %s]" % tcl(used[item]))
            count_spares += 1
        else:
            x, y = position[item]
            emit("set inst [eco_create %s %s %.3f %.3f]" % (cell["master"], tcl(name), x, y))
            count_added += 1
        for pin, net in sorted(cell["pins"].items()):
            emit("eco_pin $inst %s %s" % (pin, net_ref(final(net))))

    # register inputs and ports that change their driver
    emit("")
    emit("# changed endpoints")
    for (inst, pin), net in sorted(patch.reconnect.items()):
        target = final(net)
        if inst == "port":
            raise SystemExit("eco: output port %s changes, which this script does not handle" % pin)
        if target == ("base", base.instances[inst]["pins"][pin]):
            continue
        emit("eco_pin [eco_inst %s] %s %s" % (tcl(base.odb_name(inst)), pin, net_ref(target)))
        rewired_pins += 1

    # dead gates
    emit("")
    emit("# gates left without a load")
    removed = sorted(dead - set(merged.values()))
    for name in removed:
        emit("set inst [eco_inst %s]" % tcl(base.odb_name(name)))
        emit("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} { lappend eco_touched [[$iterm getNet] getName] } }")
        emit("odb::dbInst_destroy $inst")
        emit("incr eco_removed")

    emit("")
    emit("set eco_touched [lsort -unique $eco_touched]")
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(out) + "\n")
    log("edit: %d cells added, %d spares used, %d gates rewired in place, %d removed, %d pins rewired"
        % (count_added, count_spares, len(merged), len(removed), rewired_pins))
    for name in sorted(patch.cells, key=lambda text: int(text.rsplit("_", 1)[1])):
        cell = patch.cells[name]
        item = ("cell", name)
        where = "in place of " + merged[name] if name in merged else ("spare " + used[item] if item in used else "new")
        log("  %s %s, copy of %s gate %s, %s at %.2f %.2f" % (name, cell["master"], cell["origin"], cell["source"], where, *position.get(item, fixed.get(item, (0, 0)))))
    for name in removed:
        log("  removed %s %s" % (name, base.instances[name]["master"]))
    if count_added + count_spares > arguments.limit:
        raise SystemExit("eco: %d cells added, over the limit of %d" % (count_added + count_spares, arguments.limit))


if __name__ == "__main__":
    sys.exit(main())
