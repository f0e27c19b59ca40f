#!/usr/bin/env python3
"""Revision 2 of dpd_channel as edits of the signed-off channel that take spare cells alone."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

import netlist_patch as base_patch
from netlist_patch import Library, Netlist, read_def_places, read_liberty

MASK = base_patch.MASK
WIDTH = base_patch.WIDTH

# loads that one spare buffer of a select tree drives (10 in release 1.2; on the 1.3 base a spare
# inverter of select_load with nine loads took 97 ps)
SELECT_FANOUT = 6
# among nets of one function, a logic level counts as this much further away, in um
LEVEL_COST = 15.0
# a driver of drive x1 counts as this much further away, in um, and one of x0.33 three times as far
DRIVE_COST = 8.0
# a second new register in one spare group counts as this much further away, in um, so that each
# takes its own group's gates
GROUP_SHARE = 30.0
# a new register's clock pin joins a leaf whose nearest sink is at most this far, in um
LEAF_REACH = 12.0

REGISTERS = {
    "address": "u_registers.request_address[%d]$_DFF_P_",
    "valid": "u_registers.request_valid$_SDFF_PP0_",
    "write": "u_registers.request_write$_DFF_P_",
    "data0": "u_registers.request_data[0]$_DFF_P_",
    "rst": "rst$_DFF_P_",
    "loop_rst": "loop_rst$_DFF_P_",
    "hop": "hop$_SDFF_PP0_",
    "plain0": "u_registers.plain_data[0]$_DFF_P_",
}
GATE = "u_profiles.g_profile[%d].u_gate.u_cell"
PHASE = "u_loop.phase["
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"

# The functions of the change and the spare cells that can carry each: (cell, input pins by the
# function's operand, pins left on their tie cell, a low level). An operand may go to two pins.
FORMS = {
    # a buffer is also an AND or OR of one signal twice, or an XOR with a tied input, which a
    # group whose own buffer is taken still holds
    "BUF": [("BUFx2_ASAP7_75t_R", {"A": 0}, []),
            ("AND2x2_ASAP7_75t_R", {"A": 0, "B": 0}, []),
            ("OR2x2_ASAP7_75t_R", {"A": 0, "B": 0}, []),
            ("XOR2xp5_ASAP7_75t_R", {"A": 0}, ["B"])],
    "INV": [("INVx1_ASAP7_75t_R", {"A": 0}, []),
            ("NAND2xp5_ASAP7_75t_R", {"A": 0, "B": 0}, []),
            ("NOR2xp33_ASAP7_75t_R", {"A": 0, "B": 0}, []),
            ("XNOR2xp5_ASAP7_75t_R", {"A": 0}, ["B"])],
    "AND2": [("AND2x2_ASAP7_75t_R", {"A": 0, "B": 1}, []),
             ("AO21x1_ASAP7_75t_R", {"A1": 0, "A2": 1}, ["B"])],
    "OR2": [("OR2x2_ASAP7_75t_R", {"A": 0, "B": 1}, []),
            ("AO21x1_ASAP7_75t_R", {"A1": 0, "A2": 0, "B": 1}, [])],
    "NAND2": [("NAND2xp5_ASAP7_75t_R", {"A": 0, "B": 1}, []),
              ("AOI21xp5_ASAP7_75t_R", {"A1": 0, "A2": 1}, ["B"]),
              ("OAI21xp5_ASAP7_75t_R", {"A1": 0, "B": 1}, ["A2"]),
              ("MAJIxp5_ASAP7_75t_R", {"A": 0, "B": 1}, ["C"])],
    # operands A1, A2, B of (A1 & A2) | B
    "AO21": [("AO21x1_ASAP7_75t_R", {"A1": 0, "A2": 1, "B": 2}, [])],
    "AOI21": [("AOI21xp5_ASAP7_75t_R", {"A1": 0, "A2": 1, "B": 2}, [])],
    # operands A1, A2, B of !((A1 | A2) & B)
    "OAI21": [("OAI21xp5_ASAP7_75t_R", {"A1": 0, "A2": 1, "B": 2}, [])],
    "NOR2": [("NOR2xp33_ASAP7_75t_R", {"A": 0, "B": 1}, []),
             ("AOI21xp5_ASAP7_75t_R", {"A1": 0, "A2": 0, "B": 1}, [])],
    # operands select, inverted select, data when set, data when clear; the output is inverted
    "MUXI": [("AOI22xp5_ASAP7_75t_R", {"A1": 0, "B1": 1, "A2": 2, "B2": 3}, []),
             ("OAI22xp5_ASAP7_75t_R", {"A1": 1, "B1": 0, "A2": 2, "B2": 3}, [])],
}
# a second form is taken over the first only when it lies this much closer, in um, and a form
# that leaves a pin on its tie cell only when this much more closer, since the tie net's wire then
# competes with the signal pins for the cell's pin access
FORM_PENALTY = 2.0
TIE_PENALTY = 10.0
OUTPUT = {"BUFx2_ASAP7_75t_R": "Y", "INVx1_ASAP7_75t_R": "Y", "NAND2xp5_ASAP7_75t_R": "Y",
          "NOR2xp33_ASAP7_75t_R": "Y", "AND2x2_ASAP7_75t_R": "Y", "AO21x1_ASAP7_75t_R": "Y",
          "OR2x2_ASAP7_75t_R": "Y", "AOI21xp5_ASAP7_75t_R": "Y", "OAI21xp5_ASAP7_75t_R": "Y",
          "MAJIxp5_ASAP7_75t_R": "Y", "AOI22xp5_ASAP7_75t_R": "Y", "OAI22xp5_ASAP7_75t_R": "Y",
          "XOR2xp5_ASAP7_75t_R": "Y", "XNOR2xp5_ASAP7_75t_R": "Y"}


def group(spare):
    """A spare group, by the name that the spare plan gives its cells: spare_GROUP_INDEX."""
    return spare.rsplit("_", 1)[0]


def inverse(value):
    return ~value & MASK


class Design:
    def __init__(self, arguments, log):
        self.log = log
        self.library = Library(read_liberty(arguments.liberty))
        self.base = Netlist(arguments.base)
        self.base.block_outputs = {"rd_out"}
        self.base.connect(self.library)
        self.places = read_def_places(arguments.base_def)
        self.spares = {name: self.base.instances[name] for name in sorted(self.base.spares())}
        # spares that a run of the route check found unreachable for the router, with the reason
        avoided = set()
        if arguments.avoid:
            for line in open(arguments.avoid):
                words = line.split("#", 1)[0].split()
                if words:
                    if words[0] not in self.spares:
                        raise SystemExit("metal patch: %s of %s is no spare of the base" % (words[0], arguments.avoid))
                    avoided.add(words[0])
        for name in avoided:
            del self.spares[name]
        self.avoided = sorted(avoided)
        points = list(self.places.values())
        self.centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        self.used = {}
        self.signals()

    def place(self, inst):
        place = self.places.get(self.base.odb_name(inst))
        if place is None:
            raise SystemExit("metal patch: %s is not placed" % inst)
        return place

    def driver_place(self, net):
        driver = self.base.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.place(driver[0])

    # signatures: random register states, with the request address held in the profile space at
    # field 6 in about a quarter of the vectors, so that the decodes of the change are not rare
    def signals(self):
        rng = random.Random(2026)
        stored = {}
        address = [rng.getrandbits(WIDTH) for _ in range(16)]
        space = rng.getrandbits(WIDTH)
        field = rng.getrandbits(WIDTH)
        for bit in range(6, 16):
            want = MASK if bit == 8 else 0
            address[bit] = (space & want) | (inverse(space) & address[bit])
        for bit, want in enumerate((0, 1, 1, 0)):
            address[bit] = (field & (MASK if want else 0)) | (inverse(field) & address[bit])
        for bit in range(16):
            stored[REGISTERS["address"] % bit] = address[bit]
        for name in self.base.instances:
            if name not in stored and self.base.instances[name]["kind"] == "state":
                stored[name] = base_patch.seed_value(name, "metal")
        for port, direction in self.base.ports.items():
            if direction == "input":
                stored[port] = base_patch.seed_value(port, "metal")
        original = base_patch.seed_value
        base_patch.seed_value = lambda name, salt: stored[name] if name in stored else original(name, salt)
        try:
            self.values = base_patch.simulate(self.base, self.library, "metal")
        finally:
            base_patch.seed_value = original
        for name in REGISTERS.values():
            if "%d" not in name and name not in self.base.instances:
                raise SystemExit("metal patch: register %s is not in the base" % name)

        a = address
        v = stored
        space_sig = MASK
        for bit in range(6, 16):
            space_sig &= a[bit] if bit == 8 else inverse(a[bit])
        write_request = v[REGISTERS["valid"]] & v[REGISTERS["write"]]
        rst = v[REGISTERS["rst"]]
        self.targets = {
            "rst": rst,
            "loop_rst": v[REGISTERS["loop_rst"]],
            "data0": v[REGISTERS["data0"]],
            "space": space_sig,
            "hp0": v["hop_profile[0]"],
            "hp1": v["hop_profile[1]"],
            "strobe": inverse(rst) & v["hop_strobe"],
            "hop": v[REGISTERS["hop"]],
            "hop_load": v[REGISTERS["hop"]] & inverse(v[REGISTERS["loop_rst"]]),
            "hop_advance": inverse(v[REGISTERS["hop"]]) & inverse(v[REGISTERS["loop_rst"]]),
        }
        for bit in range(6):
            self.targets["a%d" % bit] = a[bit]
        for p in range(4):
            decode = (a[5] if p & 2 else inverse(a[5])) & (a[4] if p & 1 else inverse(a[4]))
            self.targets["selected%d" % p] = write_request & space_sig & decode
        self.index = defaultdict(list)
        ports = set(self.base.ports)
        for net, value in self.values.items():
            if net in ports or self.clock_net(net) or base_patch.rare(value):
                continue
            driver = self.base.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in self.spares:
                continue
            if self.base.instances[driver[0]]["master"].startswith("TIE"):
                continue
            self.index[value].append(net)

    def clock_net(self, net):
        for inst, pin in self.base.loads.get(net, ()):
            if inst != "port" and self.base.instances[inst]["kind"] in ("state", "clock_gate") \
                    and pin in self.library.clock_pins(self.base.instances[inst]["master"]):
                return True
        return False

    # the base nets that carry a literal, nearest first to a point
    def literal(self, name, anchor):
        positive = not name.endswith("_n")
        value = self.targets[name[:-2] if not positive else name]
        if not positive:
            value = inverse(value)
        nets = self.index.get(value, [])
        if not nets:
            return None
        return min(nets, key=lambda net: (math.dist(anchor, self.driver_place(net)) + LEVEL_COST * self.level(net)
                                          + DRIVE_COST / self.drive(net), net))

    # a driver's drive strength, from its cell name: x1 is 1, xp33 is 0.33
    def drive(self, net):
        driver = self.base.drivers.get(net)
        if driver is None or driver[0] == "port":
            return 1.0
        match = re.search(r"x(p?)(\d+)", self.base.instances[driver[0]]["master"].split("_")[0])
        if not match:
            return 1.0
        return float("0." + match.group(2)) if match.group(1) else float(match.group(2))

    # logic levels from a register or port to a net
    def level(self, net):
        if not hasattr(self, "levels"):
            self.levels = {}
        if net in self.levels:
            return self.levels[net]
        driver = self.base.drivers.get(net)
        depth = 0
        if driver and driver[0] != "port":
            inst = self.base.instances[driver[0]]
            if inst["kind"] == "logic":
                inputs = [inst["pins"][pin] for pin in self.library.inputs(inst["master"]) if pin in inst["pins"]]
                self.levels[net] = 0
                depth = 1 + max((self.level(other) for other in inputs), default=0)
        self.levels[net] = depth
        return depth

    def take_spare(self, function, anchor, why):
        best = None
        for rank, form in enumerate(FORMS[function]):
            for name, inst in self.spares.items():
                if name in self.used or inst["master"] != form[0]:
                    continue
                score = math.dist(anchor, self.place(name)) + rank * FORM_PENALTY + (TIE_PENALTY if form[2] else 0.0)
                if best is None or (score, name) < best[:2]:
                    best = (score, name, form)
        if best is None:
            raise SystemExit("metal patch: no spare left for %s (%s)" % (why, function))
        self.used[best[1]] = why
        return best[1], best[2]

    # the clock tree: a leaf net's root is the clock port or a clock gate's output
    def clock_root(self, net):
        if not hasattr(self, "roots"):
            self.roots = {}
        if net not in self.roots:
            self.roots[net] = self.trace_root(net)
        return self.roots[net]

    def trace_root(self, net):
        seen = 0
        while seen < 64:
            seen += 1
            driver = self.base.drivers.get(net)
            if driver is None or driver[0] == "port":
                return ("port", net)
            inst = self.base.instances[driver[0]]
            if inst["kind"] == "clock_gate":
                return ("gate", driver[0])
            inputs = [inst["pins"][pin] for pin in self.library.inputs(inst["master"]) if pin in inst["pins"]]
            if len(inputs) != 1:
                return ("cell", driver[0])
            net = inputs[0]
        raise SystemExit("metal patch: clock net %s has no root within 64 cells" % net)

    def sinks(self, root):
        found = []
        for name, inst in self.base.instances.items():
            if inst["kind"] != "state" or "CLK" not in inst["pins"] or name in self.spares:
                continue
            if self.clock_root(inst["pins"]["CLK"]) == root:
                found.append(name)
        return found


class Edit:
    """The change as cells of spare functions on named nets."""

    def __init__(self, design, log):
        self.design = design
        self.log = log
        self.cells = []          # {label, function, operands, output, priority, hint}
        self.flops = []          # (label, spare, {pin: net}, leaf, link)
        self.rewire = []         # (instance, pin, old net, new net)
        self.new_nets = set()
        self.chain = {}
        base = design.base
        for name, inst in base.instances.items():
            if inst["kind"] == "state" and "SI" in inst["pins"]:
                driver = base.drivers.get(inst["pins"]["SI"])
                if driver and driver[0] != "port" and base.instances[driver[0]]["kind"] == "state":
                    self.chain[name] = driver[0]
        self.linked = set()

    def net(self, name):
        if name in self.new_nets:
            raise SystemExit("metal patch: net %s made twice" % name)
        self.new_nets.add(name)
        return ("eco", name)

    def existing(self, literal, anchor):
        net = self.design.literal(literal, anchor)
        if net is None:
            return None
        return ("base", net)

    # a literal as a base net, or an inverter on its complement where only that exists
    def signal(self, literal, anchor, label, priority):
        net = self.existing(literal, anchor)
        if net:
            return net
        other = literal[:-2] if literal.endswith("_n") else literal + "_n"
        source = self.existing(other, anchor)
        if source is None:
            raise SystemExit("metal patch: neither %s nor %s is on a net of the base" % (literal, other))
        out = self.net("eco_%s_%s" % (label, literal))
        self.gate(label + "_" + literal, "INV", [source], out, priority, anchor)
        return out

    def gate(self, label, function, operands, output, priority, hint):
        self.cells.append({"label": label, "function": function, "operands": operands, "output": output,
                           "priority": priority, "hint": hint})

    def flop(self, label, anchor, root, pins):
        design = self.design
        sinks = design.sinks(root)
        if not sinks:
            raise SystemExit("metal patch: no register on clock %s" % (root,))
        best = None
        taken = {group(spare) for _, spare, *_ in self.flops}
        for name, inst in design.spares.items():
            if name in design.used or inst["master"] != SPARE_FLOP:
                continue
            here = design.place(name)
            mate = min(sinks, key=lambda sink: math.dist(here, design.place(sink)))
            reach = math.dist(here, design.place(mate))
            if reach > LEAF_REACH:
                continue
            score = math.dist(here, anchor) + (GROUP_SHARE if group(name) in taken else 0.0)
            if best is None or (score, name) < best[:2]:
                best = (score, name, mate)
        if best is None:
            raise SystemExit("metal patch: no spare flop within %.0f um of a leaf of %s" % (LEAF_REACH, root))
        _, spare, mate = best
        design.used[spare] = label
        here = design.place(spare)
        leaf = design.base.instances[mate]["pins"]["CLK"]
        # scan: the nearest link between two flops of the same leaf
        base = design.base
        links = [inst for inst, source in self.chain.items()
                 if inst not in self.linked
                 and base.instances[inst]["pins"].get("CLK") == leaf
                 and base.instances[source]["pins"].get("CLK") == leaf]
        if not links:
            raise SystemExit("metal patch: no scan link on leaf %s for %s" % (leaf, label))
        link = min(links, key=lambda inst: (math.dist(here, design.place(inst)), inst))
        self.linked.add(link)
        self.flops.append((label, spare, pins, leaf, link))
        self.log("register %s: spare %s at %.2f %.2f, leaf %s (nearest sink %s at %.1f um), scan before %s"
                 % (label, spare, *here, leaf, mate, math.dist(here, design.place(mate)), link))
        return spare

    # Each gate goes to the spare of its function nearest the middle of what it connects to:
    # drivers of its inputs and loads of its output, found by relaxation over the new cells.
    def assign(self):
        design = self.design
        base = design.base
        ends = defaultdict(list)   # net -> fixed points and cell indices on it
        for index, cell in enumerate(self.cells):
            for net in cell["operands"] + [cell["output"]]:
                ends[net].append(index)
        weight = {HOP: 30, SELECT: 1, READ: 2, STATE: 2}
        for label, spare, pins, leaf, link in self.flops:
            for net in pins.values():
                ends[net].append(design.place(spare))
        for inst, pin, old, net in self.rewire:
            ends[net].append(design.place(inst))
        for net in list(ends):
            if net[0] == "base":
                place = design.driver_place(net[1])
                if place:
                    ends[net].append(place)
        position = {index: cell["hint"] or design.centre for index, cell in enumerate(self.cells)}
        for cell in self.cells:
            if cell["hint"] is None:
                cell["hint"] = design.centre
        for _ in range(100):
            for index, cell in enumerate(self.cells):
                points = [cell["hint"]] * cell.get("weight", weight[cell["priority"]])
                for net in cell["operands"] + [cell["output"]]:
                    for end in ends[net]:
                        if end == index:
                            continue
                        points.append(position[end] if isinstance(end, int) else end)
                position[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        order = sorted(range(len(self.cells)), key=lambda index: (self.cells[index]["priority"], index))
        for index in order:
            cell = self.cells[index]
            spare, form = design.take_spare(cell["function"], position[index], cell["label"])
            cell["spare"] = spare
            cell["form"] = form
            cell["ideal"] = position[index]
            position[index] = design.place(spare)
        self.improve(ends)

    # Moves and swaps of the greedy choice that shorten the new wiring: the half perimeter of each
    # net over its driver and the pins that the patch puts on it, the hop_profile path's nets
    # counted three times.
    def improve(self, ends):
        design = self.design
        forms = {}
        for function, choices in FORMS.items():
            for rank, form in enumerate(choices):
                forms.setdefault(form[0], []).append((function, rank, form))
        nets_of = defaultdict(set)
        for index, cell in enumerate(self.cells):
            for net in cell["operands"] + [cell["output"]]:
                nets_of[index].add(net)
        weight = {}
        for index, cell in enumerate(self.cells):
            for net in nets_of[index]:
                weight[net] = max(weight.get(net, 1), 3 if cell["priority"] == HOP else 1)

        def where(end):
            return design.place(self.cells[end]["spare"]) if isinstance(end, int) else end

        def length(net):
            points = [where(end) for end in ends[net]]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            return weight[net] * ((max(xs) - min(xs)) + (max(ys) - min(ys)))

        def rank_of(index):
            cell = self.cells[index]
            return [rank for function, rank, form in forms[cell["form"][0]] if function == cell["function"]][0]

        def cost(indices):
            nets = set().union(*(nets_of[index] for index in indices))
            total = sum(length(net) for net in sorted(nets)) + sum(rank_of(index) * FORM_PENALTY
                                                                   + (TIE_PENALTY if self.cells[index]["form"][2] else 0.0)
                                                                   for index in indices)
            # rounded, so that equal choices tie exactly and the first in order wins
            return round(total, 6)

        free = {name for name, inst in design.spares.items() if name not in design.used}
        moves = 0
        for _ in range(30):
            better = False
            for index, cell in enumerate(self.cells):
                if cell.get("fixed_hint"):
                    continue
                before = cost([index])
                here = design.place(cell["spare"])
                best = None
                for spare in sorted(free):
                    options = [entry for entry in forms.get(design.spares[spare]["master"], ()) if entry[0] == cell["function"]]
                    if not options or math.dist(here, design.place(spare)) > 40.0:
                        continue
                    old = (cell["spare"], cell["form"])
                    cell["spare"], cell["form"] = spare, options[0][2]
                    after = cost([index])
                    cell["spare"], cell["form"] = old
                    if after < before - 0.01 and (best is None or after < best[0]):
                        best = (after, spare, options[0][2])
                for other, mate in enumerate(self.cells):
                    if other == index or mate["function"] != cell["function"] or mate.get("fixed_hint"):
                        continue
                    pair = cost([index, other])
                    cell["spare"], mate["spare"] = mate["spare"], cell["spare"]
                    cell["form"], mate["form"] = mate["form"], cell["form"]
                    swapped = cost([index, other])
                    cell["spare"], mate["spare"] = mate["spare"], cell["spare"]
                    cell["form"], mate["form"] = mate["form"], cell["form"]
                    if swapped < pair - 0.01 and (best is None or swapped - pair + before < best[0]):
                        best = (swapped - pair + before, other, None)
                if best is None:
                    continue
                better = True
                moves += 1
                if best[2] is None:
                    mate = self.cells[best[1]]
                    cell["spare"], mate["spare"] = mate["spare"], cell["spare"]
                    cell["form"], mate["form"] = mate["form"], cell["form"]
                else:
                    free.add(cell["spare"])
                    del design.used[cell["spare"]]
                    free.discard(best[1])
                    design.used[best[1]] = cell["label"]
                    cell["spare"], cell["form"] = best[1], best[2]
            if not better:
                break
        self.log("spare choice: %d moves and swaps shortened the new wiring" % moves)


def cluster(points, count):
    """Deterministic k-means of (x, y, key) points into count groups."""
    ordered = sorted(points, key=lambda p: (p[1], p[0], p[2]))
    step = len(ordered) / count
    centres = [ordered[int(step * k + step / 2)][:2] for k in range(count)]
    groups = []
    for _ in range(50):
        groups = [[] for _ in range(count)]
        for point in ordered:
            k = min(range(count), key=lambda k: (math.dist(point[:2], centres[k]), k))
            groups[k].append(point)
        moved = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) if g else centres[k]
                 for k, g in enumerate(groups)]
        if moved == centres:
            break
        centres = moved
    return [(centres[k], g) for k, g in enumerate(groups) if g]


# priorities of the spare choice: the hop_profile path first, which has the least margin
HOP, READ, STATE, SELECT = 0, 1, 2, 3


def build(design, log):
    base = design.base
    edit = Edit(design, log)
    lib = design.library

    def q(name):
        return REGISTERS[name]

    hop_place = design.place(q("hop"))
    plain_place = design.place(q("plain0"))

    # 1. the continuous-phase bit of each profile, on its profile's gated clock
    selected = {}
    for p in range(4):
        net = design.literal("selected%d" % p, hop_place)
        if net is None:
            raise SystemExit("metal patch: no net carries the write select of profile %d" % p)
        selected[p] = ("base", net)
    cont_n = {p: edit.net("eco_continuous%d_n" % p) for p in range(4)}
    cont_d = {p: edit.net("eco_continuous%d_d" % p) for p in range(4)}
    cont_place = {}
    for p in range(4):
        anchor = design.driver_place(selected[p][1])
        gate = GATE % p
        if gate not in base.instances:
            raise SystemExit("metal patch: no clock gate %s" % gate)
        spare = edit.flop("continuous%d" % p, anchor, ("gate", gate), {"D": cont_d[p], "QN": cont_n[p]})
        cont_place[p] = design.place(spare)

    # the bits travel some 50 to 100 um to the hop_profile multiplexers, beyond what a spare
    # flop's output drives within the slew limit: a spare buffer takes that branch
    far = {}
    for p in range(4):
        far[p] = edit.net("eco_continuous%d_far_n" % p)
        edit.gate("continuous%d_far" % p, "BUF", [cont_n[p]], far[p], STATE, cont_place[p])
        # beside its flop, so that the buffer and not the flop drives the long wire
        edit.cells[-1]["weight"] = 30
        edit.cells[-1]["fixed_hint"] = True

    f6 = edit.net("eco_field6")
    # Write data bit 0 reaches the four next-state multiplexers 20 to 45 um apart. One spare buffer
    # beside the driver of the base net takes that load, so that the base net (a register's output
    # that also feeds the coefficient writes) gains one short branch and not four long ones.
    centre = tuple(sum(c) / 4 for c in zip(*cont_place.values()))
    d0n_base = edit.signal("data0_n", centre, "write", STATE)
    d0n_place = design.driver_place(d0n_base[1]) if d0n_base[0] == "base" else None
    d0n = edit.net("eco_data0_n")
    edit.gate("data0_buffer", "BUF", [d0n_base], d0n, STATE, d0n_place or centre)
    # next state: reset clears, a write of field 6 takes write data bit 0, else the bit holds
    for p in range(4):
        here = cont_place[p]
        wn = edit.net("eco_write%d_n" % p)
        w = edit.net("eco_write%d" % p)
        mux = edit.net("eco_continuous%d_mux" % p)
        edit.gate("continuous%d_d" % p, "AND2",
                  [edit.signal("rst_n", here, "continuous%d" % p, STATE), mux], cont_d[p], STATE, here)
        edit.gate("continuous%d_mux" % p, "MUXI",
                  [w, wn, d0n, cont_n[p]], mux, STATE, here)
        edit.gate("write%d_n" % p, "NAND2", [selected[p], f6], wn, STATE, here)
        edit.gate("write%d" % p, "INV", [wn], w, STATE, here)

    # field 6 of the profile space: !(a3 | a0) & !(!a2 | !a1)
    f6a = edit.net("eco_field6_a")
    f6b = edit.net("eco_field6_b")
    edit.gate("field6_a", "NAND2", [edit.signal("a3_n", centre, "field6", STATE),
                                    edit.signal("a0_n", centre, "field6", STATE)], f6a, STATE, centre)
    edit.gate("field6_b", "NAND2", [edit.signal("a2", centre, "field6", STATE),
                                    edit.signal("a1", centre, "field6", STATE)], f6b, STATE, centre)
    # the decode reaches five gates over some 45 um, which a spare NOR2 alone drives too slowly
    f6_raw = edit.net("eco_field6_raw")
    edit.gate("field6", "NOR2", [f6a, f6b], f6_raw, STATE, centre)
    edit.gate("field6_buffer", "BUF", [f6_raw], f6, STATE, centre)

    # 2. read-back: plain_data[0] also takes profile_space & field 6 & continuous[address[5:4]]
    # address bit 4 selects both first-level multiplexers, which stand some 20 um apart: each
    # polarity comes from one spare buffer beside its base net's driver, so that the base net (the
    # request register's output and its inverter, which also feed the register reads) gains one
    # short branch and not two long ones
    a4 = edit.net("eco_read_a4")
    a4n = edit.net("eco_read_a4_n")
    for literal, out in (("a4", a4), ("a4_n", a4n)):
        source = edit.signal(literal, plain_place, "read", READ)
        place = design.driver_place(source[1]) if source[0] == "base" else None
        edit.gate("read_%s_buffer" % literal, "BUF", [source], out, READ, place or plain_place)
    a5 = edit.signal("a5", plain_place, "read", READ)
    a5n = edit.signal("a5_n", plain_place, "read", READ)
    r01 = edit.net("eco_read01")
    r23 = edit.net("eco_read23")
    rmn = edit.net("eco_read_n")
    psn = edit.net("eco_read_field6_n")
    rd = edit.net("eco_read")
    pd = edit.net("eco_plain0_d")
    edit.gate("read01", "MUXI", [a4, a4n, cont_n[1], cont_n[0]], r01, READ, plain_place)
    edit.gate("read23", "MUXI", [a4, a4n, cont_n[3], cont_n[2]], r23, READ, plain_place)
    edit.gate("read_n", "MUXI", [a5, a5n, r23, r01], rmn, READ, plain_place)
    edit.gate("read_field6_n", "NAND2", [edit.signal("space", plain_place, "read", READ), f6], psn, READ, plain_place)
    edit.gate("read", "NOR2", [rmn, psn], rd, READ, plain_place)
    old_d = base.instances[q("plain0")]["pins"]["D"]
    edit.gate("plain0_d", "OR2", [("base", old_d), rd], pd, READ, plain_place)
    edit.rewire.append((q("plain0"), "D", old_d, pd))

    # 3. hop_plain: the profile that the strobe names has its bit clear; load_start = hop & hop_plain
    hp_n = edit.net("eco_hop_plain_n")
    hp_d = edit.net("eco_hop_plain_d")
    port_buffer = design.driver_place(design.literal("hp0", hop_place))
    # the two first-level multiplexers take the two spares of their function nearest the port
    # buffer, and the register sits beside the third, which takes the second level
    muxes = sorted((math.dist(port_buffer, design.place(name)), name) for name, inst in design.spares.items()
                   if inst["master"] in {form[0] for form in FORMS["MUXI"]})
    if len(muxes) < 3:
        raise SystemExit("metal patch: fewer than three spare multiplexers")
    plain = edit.flop("hop_plain", design.place(muxes[2][1]), design.clock_root(base.instances[q("hop")]["pins"]["CLK"]),
                      {"D": hp_d, "QN": hp_n})
    plain_place_ = design.place(plain)
    hp0 = edit.signal("hp0", port_buffer, "hop_profile", HOP)
    # the complement of hop_profile[0] from a spare inverter beside the port buffer: the base's own
    # inverter of it drives loads elsewhere, which slowed the multiplexers' select by some 40 ps
    hp0n = edit.net("eco_hop_profile_hp0_n")
    edit.gate("hop_profile_hp0_n", "INV", [hp0], hp0n, HOP, port_buffer)
    edit.cells[-1]["fixed_hint"] = True
    edit.cells[-1]["weight"] = 300
    # and hop_profile[0] itself through a spare buffer there too, so that every path from the port
    # to the multiplexers passes one gate after the port buffer: with the multiplexer that stands
    # beside the register taking the port buffer's output directly, hold at FF was +3.7 ps in the
    # channel and -2.3 ps in flat timing
    hp0b = edit.net("eco_hop_profile_hp0_b")
    edit.gate("hop_profile_hp0_b", "BUF", [hp0], hp0b, HOP, port_buffer)
    edit.cells[-1]["fixed_hint"] = True
    edit.cells[-1]["weight"] = 300
    hp1 = edit.signal("hp1", plain_place_, "hop_profile", HOP)
    hp1n = edit.signal("hp1_n", plain_place_, "hop_profile", HOP)
    l01 = edit.net("eco_hop01")
    l23 = edit.net("eco_hop23")
    edit.gate("hop01", "MUXI", [hp0b, hp0n, far[1], far[0]], l01, HOP, port_buffer)
    edit.gate("hop23", "MUXI", [hp0b, hp0n, far[3], far[2]], l23, HOP, port_buffer)
    edit.gate("hop_plain_d", "MUXI", [hp1, hp1n, l23, l01], hp_d, HOP, plain_place_)
    # The first level stays by the port buffer and the second by the register. The choice that
    # shortens the new wiring would otherwise draw them towards the continuous bits, whose long
    # wires carry static configuration, and leave the hop_profile path zigzagging between groups.
    for cell in edit.cells[-3:]:
        cell["fixed_hint"] = True
        cell["weight"] = 300
    ls_place = hop_place

    # 4. the phase registers' select trees
    hop_q = base.instances[q("hop")]["pins"]["QN"]
    reached = {}

    def reach(net):
        if net in reached:
            return reached[net]
        reached[net] = set()
        result = set()
        for inst, pin in base.loads.get(net, ()):
            if inst == "port":
                result.add("other")
                continue
            cell = base.instances[inst]
            if cell["kind"] == "state":
                if pin in ("SI", "SE") or pin in lib.clock_pins(cell["master"]):
                    continue
                result.add("phase" if inst.startswith(PHASE) else "other")
            elif cell["kind"] == "logic":
                for out in lib.outputs(cell["master"]):
                    if out in cell["pins"]:
                        result |= reach(cell["pins"][out])
            else:
                result.add("other")
        reached[net] = result
        return result

    # the trees' functions in the base: hop or loop reset (load, inverted), and hop or loop reset
    # (advance, inverted); revision 2 takes load_start in the place of hop
    hop_n = design.values[hop_q]
    loop_rst = design.targets["loop_rst"]
    want = {
        hop_n | loop_rst: "select_load_n",
        inverse(hop_n | loop_rst): "select_load",
        inverse(hop_n) | loop_rst: "select_advance_n",
        inverse(inverse(hop_n) | loop_rst): "select_advance",
    }
    # a gate below the first level is walked through when it has one input, or when its output is
    # itself one of the selects or the hop (synthesis may form the select of the phase registers
    # and of the remainder in one gate, which then stays as it is for the remainder)
    select_values = set(want) | {hop_n, inverse(hop_n)}

    frontier = defaultdict(list)
    walked = []

    def walk(net, depth):
        if depth > 12:
            raise SystemExit("metal patch: the select tree below %s is deeper than 12 cells" % hop_q)
        for inst, pin in sorted(base.loads.get(net, ())):
            if inst == "port":
                raise SystemExit("metal patch: hop reaches an output port")
            cell = base.instances[inst]
            if cell["kind"] != "logic":
                continue
            out_net = cell["pins"].get(lib.outputs(cell["master"])[0])
            if out_net is None:
                continue
            kinds = reach(out_net)
            if kinds == {"phase"}:
                frontier[design.values[net]].append((inst, pin, net))
            elif "phase" in kinds:
                inputs = [p for p in lib.inputs(cell["master"]) if p in cell["pins"]]
                if len(inputs) == 1 or depth == 0 or design.values.get(out_net) in select_values:
                    walked.append(inst)
                    walk(out_net, depth + 1)
                else:
                    raise SystemExit("metal patch: gate %s mixes the phase select with other loads" % inst)

    walk(hop_q, 0)
    unknown = [value for value in frontier if value not in want]
    if unknown:
        sample = frontier[unknown[0]][0]
        raise SystemExit("metal patch: %s/%s takes a select of no known function" % sample[:2])
    roots = {name: edit.net("eco_" + name) for name in ("select_load_n", "select_load", "select_advance_n", "select_advance")}
    loads = {name: [] for name in roots}
    for value, pins in frontier.items():
        loads[want[value]].extend(pins)
    # load: hop & !loop_rst & hop_plain; advance: !loop_rst & !(hop & hop_plain)
    hop_load = edit.signal("hop_load", ls_place, "select", SELECT)
    hop_load_n = edit.signal("hop_load_n", ls_place, "select", SELECT)
    hop_advance = edit.signal("hop_advance", ls_place, "select", SELECT)
    edit.gate("select_load_n", "OR2", [hop_load_n, hp_n], roots["select_load_n"], SELECT, ls_place)
    # select_load is the complement of select_load_n: each of its groups takes an inverter on the
    # OR2's output, which leaves a spare NOR2 (too weak to drive its groups' buffers) out of the path
    edit.gate("select_advance_n", "OAI21", [edit.signal("hop_n", ls_place, "select", SELECT), hp_n,
                                             edit.signal("loop_rst_n", ls_place, "select", SELECT)],
              roots["select_advance_n"], SELECT, ls_place)
    edit.gate("select_advance", "AO21", [hop_load, hp_n, hop_advance], roots["select_advance"], SELECT, ls_place)
    root_cells = {cell["output"]: cell for cell in edit.cells if cell["output"] in roots.values()}
    complement = {"select_load": "select_load_n"}
    moved = 0
    driven = defaultdict(list)
    for name in sorted(loads):
        points = [(*design.place(inst), (inst, pin, old)) for inst, pin, old in sorted(loads[name])]
        if not points:
            continue
        count = math.ceil(len(points) / SELECT_FANOUT)
        groups = cluster(points, count) if count > 1 or name in complement else [(ls_place, points)]
        source = roots[complement.get(name, name)]
        for k, (centre, members) in enumerate(groups):
            target = roots[name]
            if name in complement:
                target = edit.net("eco_%s_%d" % (name, k))
                edit.gate("%s_%d" % (name, k), "INV", [source], target, SELECT, centre)
            elif len(groups) > 1:
                target = edit.net("eco_%s_%d" % (name, k))
                edit.gate("%s_%d" % (name, k), "BUF", [source], target, SELECT, centre)
            for _, _, (inst, pin, old) in members:
                edit.rewire.append((inst, pin, old, target))
                moved += 1
        driven[source].extend(centre for centre, _ in groups)
        log("select %s: %d pins in %d groups" % (name, len(points), len(groups)))
    # a root drives its buffers: it stands among them
    for source, centres in driven.items():
        root = root_cells[source]
        root["hint"] = tuple(sum(c) / len(centres) for c in zip(*centres))
        root["weight"] = 10
    log("select trees: %d cells walked, %d phase pins moved to load_start's selects" % (len(walked), moved))
    edit.assign()
    return edit


def write(edit, design, arguments, log):
    base = design.base
    out = []
    emit = out.append

    def tcl(name):
        return "{" + name + "}"

    def ref(net):
        kind, name = net
        if kind == "base":
            return "[eco_base_net %s]" % tcl(base.odb_name(name))
        return "[eco_net %s]" % tcl(name)

    emit("# written by eco/metal_patch.py from the signed-off channel; do not edit")
    emit("set block [ord::get_db_block]")
    emit("set eco_spares {}")
    emit("set eco_rewired {}")
    emit("set eco_touched {}")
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
    emit("  if {$iterm eq \"NULL\"} { error \"eco: [$inst getName] has no pin $pin\" }")
    emit("  set old [$iterm getNet]")
    emit("  if {$old ne \"NULL\"} {")
    emit("    lappend ::eco_touched [$old getName]")
    emit("    $iterm disconnect")
    emit("  }")
    emit("  $iterm connect $net")
    emit("}")
    emit("proc eco_rewire {name pin old net} {")
    emit("  set inst [eco_inst $name]")
    emit("  set now [[$inst findITerm $pin] getNet]")
    emit("  if {$now eq \"NULL\" || [$now getName] ne $old} { error \"eco: $name/$pin is not on $old\" }")
    emit("  eco_pin $inst $pin $net")
    emit("  lappend ::eco_rewired $name")
    emit("}")
    emit("# a spare keeps its name, cell and place; its inputs leave the tie cell")
    emit("proc eco_spare {name {tied {}}} {")
    emit("  set inst [eco_inst $name]")
    emit("  $inst setDoNotTouch 0")
    emit("  foreach iterm [$inst getITerms] {")
    emit("    set net [$iterm getNet]")
    emit("    if {[[$iterm getMTerm] getName] in $tied} continue")
    emit("    if {$net ne \"NULL\" && ![$net isSpecial]} {")
    emit("      $net setDoNotTouch 0")
    emit("      lappend ::eco_touched [$net getName]")
    emit("      $iterm disconnect")
    emit("      $net setDoNotTouch 1")
    emit("    }")
    emit("  }")
    emit("  lappend ::eco_spares $name")
    emit("  return $inst")
    emit("}")
    emit("")
    emit("# registers: spare scan flops on a leaf of their clock, stitched into the nearest chain link")
    for label, spare, pins, leaf, link in edit.flops:
        emit("# %s" % label)
        emit("set inst [eco_spare %s {}]" % tcl(spare))
        emit("eco_pin $inst CLK %s" % ref(("base", leaf)))
        after = base.instances[link]
        emit("eco_pin $inst SE %s" % ref(("base", after["pins"]["SE"])))
        emit("eco_pin $inst SI %s" % ref(("base", after["pins"]["SI"])))
        for pin, net in sorted(pins.items()):
            emit("eco_pin $inst %s %s" % (pin, ref(net)))
        emit("eco_rewire %s SI %s %s" % (tcl(base.odb_name(link)), tcl(after["pins"]["SI"]), ref(pins["QN"])))
    emit("")
    emit("# gates: spare cells")
    for cell in edit.cells:
        master, pins, tied = cell["form"]
        emit("# %s: %s as %s" % (cell["label"], cell["function"], master))
        emit("set inst [eco_spare %s {%s}]" % (tcl(cell["spare"]), " ".join(tied)))
        for pin, operand in sorted(pins.items()):
            emit("eco_pin $inst %s %s" % (pin, ref(cell["operands"][operand])))
        emit("eco_pin $inst %s %s" % (OUTPUT[master], ref(cell["output"])))
    emit("")
    emit("# base pins that change their net")
    for inst, pin, old, net in edit.rewire:
        emit("eco_rewire %s %s %s %s" % (tcl(base.odb_name(inst)), pin, tcl(old), ref(net)))
    emit("")
    emit("set eco_touched [lsort -unique $eco_touched]")
    emit("set eco_rewired [lsort -unique $eco_rewired]")
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(out) + "\n")


def report(edit, design, log):
    for cell in edit.cells:
        here = design.place(cell["spare"])
        log("cell %s: %s on spare %s %s at %.2f %.2f, %.1f um from the middle of its nets %.2f %.2f"
            % (cell["label"], cell["function"], cell["spare"], cell["form"][0], *here,
               math.dist(here, cell["ideal"]), *cell["ideal"]))
    rewired = {inst for inst, _, _, _ in edit.rewire} | {link for *_, link in edit.flops}
    log("edit: %d spares taken (%d registers, %d gates), %d base cells rewired at %d pins, 0 cells added, "
        "moved, resized or removed" % (len(edit.cells) + len(edit.flops), len(edit.flops), len(edit.cells),
                                       len(rewired), len(edit.rewire) + len(edit.flops)))
    return len(edit.cells) + len(edit.flops) + len(rewired)


def main(argv=None):
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the signed-off channel")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--aliases", required=True, help="spare names and the registers they become")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--avoid", help="file of spares not to take, one a line, # starts a comment")
    arguments = parser.parse_args(argv)
    lines = []

    def log(text):
        lines.append(text)
        print(text)

    design = Design(arguments, log)
    log("spares found by query: %d, %d of them avoided (%s)" % (len(design.spares) + len(design.avoided), len(design.avoided),
                                                                 " ".join(design.avoided) or "none"))
    edit = build(design, log)
    write(edit, design, arguments, log)
    total = report(edit, design, log)
    names = {
        "hop_plain": "hop_plain$_DFF_P_",
        **{"continuous%d" % p: "u_profiles.g_profile[%d].profile_continuous$_SDFFE_PP0P_" % p for p in range(4)},
    }
    with open(arguments.aliases, "w") as stream:
        for label, spare, *_ in edit.flops:
            stream.write("%s %s\n" % (spare, names[label]))
    with open(arguments.log, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if total > arguments.limit:
        raise SystemExit("metal patch: %d cells taken from spares or rewired, over the limit of %d" % (total, arguments.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
