#!/usr/bin/env -S openroad -no_splash -python
import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")
KIT_LEFS = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"] + [
    f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")] + [
    f"{PLATFORM}/lef/fakeram_256x64.lef"]

# targets of the specification, by level
TARGETS = {
    "dpd_channel": {"utilization": 0.63, "chains": 8, "top_layer": "M6"},
    "dpd_estimator": {"utilization": 0.62, "chains": 8, "top_layer": "M6"},
    "alphecca_dpd": {"chains": 46, "top_layer": "M7", "aspect": 1.6, "channel_max": 10.0},
}
SLVT_SHARE_MAX = 0.28

# pin sides
TOP_SIDES = [
    (r"smp\d+_|hop\d+_|cfg_|rxp_out_|clk_tx$", {"north"}),
    (r"dac\d+_|rxp_in_|clk_rx$", {"south"}),
    (r"fb_", {"east"}),
    (r"rst_|scan_|test_mode$", {"west"}),
]
PARTITION_SIDES = {
    "dpd_channel": [(r".", {"north", "south"})],
    "dpd_estimator": [(r"fb_", {"east"}), (r".", {"north", "south"})],
}
TOP_CHAINS = [("u_chan0", 8), ("u_chan1", 8), ("u_chan2", 8), ("u_chan3", 8), ("u_est", 8), ("clk_tx", 4), ("clk_rx", 2)]


def pending_items(level):
    """Open items of this level in signoff/pending, keyed check_floorplan/LEVEL/NAME."""
    items = set()
    if os.path.isfile("signoff/pending"):
        for text in open("signoff/pending"):
            match = re.match(rf"check_floorplan/{level}/(\S+)", text)
            if match:
                items.add(match.group(1))
    return items


class Report:
    def __init__(self, pending=()):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = set(pending)

    def line(self, name, ok, detail):
        # a listed miss is still printed, but does not fail the run
        if not ok and name.replace(" ", "_") in self.pending:
            print(f"OPEN {name}: {detail} (listed in signoff/pending)")
            self.open += 1
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    text = open(path).read()
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = value.strip("{}")
        value = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ.get(match[1], ""), value)
        settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# geometry
def side_of(box, die, tolerance):
    left, low, right, high = box
    sides = []
    if high >= die.yMax() - tolerance:
        sides.append("north")
    if low <= die.yMin() + tolerance:
        sides.append("south")
    if right >= die.xMax() - tolerance:
        sides.append("east")
    if left <= die.xMin() + tolerance:
        sides.append("west")
    return sides


def port_box(port):
    boxes = [pin.getBBox() for pin in port.getBPins()]
    if not boxes:
        return None
    return (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes), max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))


def port_layers(port):
    return {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes() if box.getTechLayer()}


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName())


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]


# netlist tracing
def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port
    return None


def signal_terms(inst):
    return [term for term in inst.getITerms() if term.getSigType() in ("SIGNAL", "CLOCK")]


def is_repeater(inst):
    master = inst.getMaster()
    if master.isBlock():
        return False
    terms = signal_terms(inst)
    inputs = [term for term in terms if term.isInputSignal()]
    outputs = [term for term in terms if term.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and not is_flop(master)


def is_latch(master):
    return re.match(r"D[HL]L", master.getName()) is not None


def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names and ("QN" in names or "Q" in names) and "GCLK" not in names and not is_latch(master)


def clock_root(term, depth=0):
    """The port that clocks a register pin, through buffers, inverters and clock gates."""
    net = term.getNet()
    if net is None or depth > 64:
        return None
    source = driver_of(net)
    if source is None:
        return None
    if isinstance(source, odb.dbBTerm):
        return source.getName()
    inst = source.getInst()
    if is_repeater(inst):
        upstream = next(t for t in signal_terms(inst) if t.isInputSignal())
        return clock_root(upstream, depth + 1)
    gate_clock = inst.findITerm("CLK")
    if gate_clock is not None and source.getMTerm().getName() == "GCLK":
        return clock_root(gate_clock, depth + 1)
    return None


def next_links(net, seen):
    """Chain elements fed by a net: ('flop', inst), ('block', inst, bit), ('port', name), through repeaters."""
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if inst.getName() in seen:
            continue
        pin = term.getMTerm().getName()
        if inst.getMaster().isBlock():
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if match:
                found.append(("block", inst, int(match[1])))
        elif pin == "SI":
            found.append(("flop", inst))
        elif pin == "D" and is_latch(inst.getMaster()):
            # a lock-up latch between clock branches
            output = inst.findITerm("Q")
            if output is not None and output.getNet() is not None:
                found += next_links(output.getNet(), seen | {inst.getName()})
        elif is_repeater(inst):
            output = next(t for t in signal_terms(inst) if t.isOutputSignal())
            if output.getNet() is not None:
                found += next_links(output.getNet(), seen | {inst.getName()})
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
            found.append(("port", port.getName()))
    return found


def trace_chain(block, start):
    """The elements of the chain that starts at a scan_in port, and where it ends."""
    elements, seen = [], set()
    net = block.findBTerm(start).getNet()
    while net is not None:
        links = next_links(net, seen)
        if len(links) != 1:
            return elements, "leads to no scan pin" if not links else f"forks to {len(links)} scan pins"
        link = links[0]
        if link[0] == "port":
            return elements, link[1]
        inst = link[1]
        seen.add(inst.getName())
        elements.append(link)
        if link[0] == "block":
            output = inst.findITerm(f"scan_out[{link[2]}]")
        else:
            output = inst.findITerm("QN") or inst.findITerm("Q")
        net = output.getNet() if output is not None else None
    return elements, "ends on an unconnected pin"


# checks
def check_outline(report, block, targets, settings):
    die = block.getDieArea()
    width, height = die.dx() / 1000, die.dy() / 1000
    ratio = width / height
    ok = abs(width - targets["aspect"] * height) <= 0.002
    report.line("outline", ok, f"{width:.3f} x {height:.3f} um, {ratio:.4f}:1 against {targets['aspect']}:1, wide side north" if width >= height
                else f"{width:.3f} x {height:.3f} um is taller than wide")


def partitions_of(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in ("dpd_channel", "dpd_estimator"):
            found[inst.getName()] = inst
    return found


def check_partitions(report, block, targets, settings):
    found = partitions_of(block)
    wanted = [name for name, _ in TOP_CHAINS[:5]]
    missing = [name for name in wanted if name not in found]
    report.line("partitions", not missing, f"missing {some(missing)}" if missing else "u_chan0 to u_chan3 and u_est are placed")
    if missing:
        for name in ("macro orientation", "channels", "column pitch"):
            report.line(name, False, "the partitions are missing")
        return
    turned = [f"{name} {found[name].getOrient()}" for name in wanted if found[name].getOrient() != "R0"]
    loose = [name for name in wanted if found[name].getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.line("macro orientation", not turned and not loose,
                f"{some(turned)} not R0" if turned else f"{some(loose)} not fixed" if loose else "every partition R0 and fixed")

    boxes = [found[name].getBBox() for name in wanted]
    gaps = [(wanted[i], wanted[i + 1], (boxes[i + 1].xMin() - boxes[i].xMax()) / 1000) for i in range(4)]
    rows = {box.yMin() for box in boxes}
    bad = [f"{a}-{b} {gap:.3f} um" for a, b, gap in gaps if not 0 < gap <= targets["channel_max"] + 1e-6]
    report.line("channels", not bad and len(rows) == 1,
                f"{some(bad)} outside (0, {targets['channel_max']}] um" if bad else "partitions not in one row" if len(rows) > 1
                else "widths " + ", ".join(f"{gap:.3f}" for _, _, gap in gaps) + " um")

    pitch = number(settings, "supply_pitch")
    steps = [(boxes[i + 1].xMin() - boxes[i].xMin()) / 1000 for i in range(4)]
    off = [f"{step:.3f}" for step in steps if abs(step / pitch - round(step / pitch)) > 1e-6]
    straps = sorted({(box.xMin() + box.xMax()) / 2 for box in supply_boxes(block, "VDD", "M7") if box.yMax() - box.yMin() >= 0.9 * block.getDieArea().dy()})
    seen = {}
    for name, box in zip(wanted, boxes):
        over = [x for x in straps if box.xMin() <= x <= box.xMax()]
        seen[name] = [round((x - box.xMin()) / 1000, 3) for x in over]
    common = min(len(offsets) for offsets in seen.values())
    shapes = {tuple(offsets[:common]) for offsets in seen.values()}
    uneven = sorted({round(b - a, 3) for offsets in seen.values() for a, b in zip(offsets, offsets[1:])} - {round(pitch, 3)})
    # a strap across a partition's side edge gets vias from both grids that break the cut spacing
    clearance = round((number(settings, "supply_width") / 2 + 0.5) * 1000)
    every = sorted({(box.xMin() + box.xMax()) / 2 for net in ("VDD", "VSS") for box in supply_boxes(block, net, "M7")
                    if box.yMax() - box.yMin() >= 0.9 * block.getDieArea().dy()})
    edges = [(name, side) for name, box in zip(wanted, boxes) for side in (box.xMin(), box.xMax())]
    straddles = sorted({f"{name} at {side / 1000:.3f}" for name, side in edges for x in every if abs(x - side) < clearance})
    report.line("strap clearance", not straddles and bool(every),
                f"M7 straps within {clearance / 1000} um of the side edges of {some(straddles)}" if straddles else
                "no M7 supply strap" if not every else f"every M7 strap at least {clearance / 1000} um from a partition's side edge")
    ok = not off and len(shapes) == 1 and not uneven and all(seen.values())
    report.line("column pitch", ok,
                f"column steps {some(off)} um are no whole multiple of {pitch} um" if off else
                "a partition sees no M7 VDD strap" if not all(seen.values()) else
                f"M7 VDD straps over the partitions step {uneven} um, not {pitch}" if uneven else
                "the partitions see the M7 VDD straps at different offsets" if len(shapes) > 1 else
                "column steps " + ", ".join(f"{step:.3f}" for step in steps) + f" um; every partition sees M7 VDD at {seen['u_chan0'][0]} um + n x {pitch} um")


def supply_boxes(block, net_name, layer):
    net = block.findNet(net_name)
    if net is None:
        return []
    return [box for wire in net.getSWires() for box in wire.getWires() if not box.isVia() and box.getTechLayer().getName() == layer]


def check_memories(report, block, macros):
    memories = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    core = block.getCoreArea()
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in memories if inst.getOrient() not in ("R0", "MX")]
    west = [inst.getName() for inst in memories if inst.getBBox().xMin() < (core.xMin() + core.xMax()) / 2]
    report.line("macro orientation", len(memories) == 4 and not turned and not west,
                f"{len(memories)} SRAMs, not 4" if len(memories) != 4 else f"pins turned from the logic: {some(turned)}" if turned
                else f"in the west half: {some(west)}" if west else "four SRAMs on the east side, pins facing west to the logic")


# each SRAM's clock gate drives that macro's clock pin alone and stands beside it (release 1.3)
GATE_REACH_UM = 10.0


def check_memory_clocks(report, block, macros):
    memories = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    faults = []
    gates = set()
    for inst in memories:
        pin = inst.findITerm("clk")
        net = pin.getNet() if pin is not None else None
        driver = driver_of(net) if net is not None else None
        gate = driver.getInst() if driver is not None and not isinstance(driver, odb.dbBTerm) else None
        if gate is None or not gate.getMaster().getName().startswith("ICG") or driver.getMTerm().getName() != "GCLK":
            faults.append(f"{inst.getName()} is not clocked by a clock gate")
            continue
        others = [term.getInst().getName() for term in net.getITerms() if term.getInst() not in (inst, gate)]
        if others or net.getBTerms():
            faults.append(f"{gate.getName()} also drives {some(others) or 'a port'}")
        if gate.getName() in gates:
            faults.append(f"{gate.getName()} clocks more than one SRAM")
        gates.add(gate.getName())
        found, x, y = pin.getAvgXY()
        gx, gy = gate.getLocation()
        gap = (abs(gx - x) + abs(gy - y)) / block.getDbUnitsPerMicron()
        if not found or gap > GATE_REACH_UM:
            faults.append(f"{gate.getName()} stands {gap:.1f} um from the clock pin of {inst.getName()}")
        clock = gate.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            faults.append(f"{gate.getName()} has no clock")
    report.line("SRAM clock gates", len(memories) == 4 and not faults,
                f"{len(memories)} SRAMs, not 4" if len(memories) != 4 else some(faults, 3) if faults
                else f"each SRAM's clock pin driven by a clock gate of its own within {GATE_REACH_UM:.0f} um")


def check_keepouts(report, block, settings, macros):
    halo = round(number(settings, "sram_halo") * 1000)
    zones = []
    for macro in macros:
        box = macro.getBBox()
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, macro.getName()))
    # at the top, the channels between partitions take wires only
    partitions = sorted((inst.getBBox() for inst in macros if inst.getMaster().getName() in PARTITION_SIDES), key=lambda box: box.xMin())
    for left, right in zip(partitions, partitions[1:]):
        zones.append((left.xMax(), max(left.yMin(), right.yMin()), right.xMin(), min(left.yMax(), right.yMax()), "a channel"))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cell = inst.getBBox()
        for left, low, right, high, name in zones:
            if cell.xMax() > left and cell.xMin() < right and cell.yMax() > low and cell.yMin() < high:
                intruders.append(f"{inst.getName()} in {name}")
                break
    channels = len(partitions) - 1 if len(partitions) > 1 else 0
    report.line("keep-outs", not intruders, f"{len(intruders)} cells in keep-outs: {some(intruders, 3)}" if intruders
                else f"no cell within {halo / 1000} um of {len(macros)} macros" + (f" or in the {channels} channels" if channels else ""))


def check_pins(report, block, rules):
    die = block.getDieArea()
    wrong, unplaced, unknown = [], [], []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        box = port_box(port)
        if box is None or port.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
            continue
        allowed = next((sides for pattern, sides in rules if re.match(pattern, name)), None)
        sides = side_of(box, die, 1)
        if allowed is None:
            unknown.append(name)
        elif not sides or not set(sides) <= allowed:
            wrong.append(f"{name} ({'/'.join(sides) or 'inside'}, not {'/'.join(sorted(allowed))})")
    ok = not wrong and not unplaced and not unknown
    report.line("pin sides", ok, f"wrong edge: {some(wrong)}" if wrong else f"unplaced: {some(unplaced)}" if unplaced
                else f"no rule for {some(unknown)}" if unknown else "every port on its edge")


def check_top_columns(report, block):
    die = block.getDieArea()
    clocks = {name: port_box(block.findBTerm(name)) if block.findBTerm(name) else None for name in ("clk_tx", "clk_rx")}
    centre = (die.xMin() + die.xMax()) / 2
    far = [f"{name} {abs((box[0] + box[2]) / 2 - centre) / 1000:.3f} um" for name, box in clocks.items() if box and abs((box[0] + box[2]) / 2 - centre) > 1000]
    report.line("clock pins", not far and all(clocks.values()), f"off the edge centre: {some(far)}" if far else
                "clk_tx or clk_rx missing" if not all(clocks.values()) else "clk_tx and clk_rx within 1 um of the edge centres")

    apart = []
    for bit in ["valid"] + [str(index) for index in range(512)]:
        names = ("rxp_in_valid", "rxp_out_valid") if bit == "valid" else (f"rxp_in_data[{bit}]", f"rxp_out_data[{bit}]")
        boxes = [port_box(block.findBTerm(name)) if block.findBTerm(name) else None for name in names]
        if None in boxes or boxes[0][0] + boxes[0][2] != boxes[1][0] + boxes[1][2]:
            apart.append(names[0])
    report.line("pass-through columns", not apart, f"rxp_in and rxp_out apart in x: {some(apart)}" if apart else
                "every rxp_in bit shares its x with its rxp_out bit")


def check_partition_pins(report, masters):
    wrong = []
    for master in masters:
        width, height = master.getWidth(), master.getHeight()
        die = odb.Rect(0, 0, width, height)
        rules = PARTITION_SIDES[master.getName()]
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            allowed = next(sides for pattern, sides in rules if re.match(pattern, mterm.getName()))
            for mpin in mterm.getMPins():
                box = mpin.getBBox()
                sides = side_of((box.xMin(), box.yMin(), box.xMax(), box.yMax()), die, 1)
                if not sides or not set(sides) <= allowed:
                    wrong.append(f"{master.getName()}/{mterm.getName()} ({'/'.join(sides) or 'inside'})")
    report.line("partition pin sides", not wrong and bool(masters), f"{some(wrong)}" if wrong else
                "no partition abstract" if not masters else "signal pins on north and south edges, dpd_estimator fb_ on the east")


def check_chains(report, block, targets, level):
    ports = sorted((port.getName() for port in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", port.getName())),
                   key=lambda name: int(re.search(r"\d+", name)[0]))
    faults, chained = [], set()
    expected = []
    if level == "alphecca_dpd":
        for owner, count in TOP_CHAINS:
            expected += [(owner, bit) for bit in range(count)]
    else:
        expected = [("clk_tx", bit) for bit in range(targets["chains"])]
    if len(ports) != targets["chains"]:
        faults.append(f"{len(ports)} scan_in ports, not {targets['chains']}")
    for index, start in enumerate(ports):
        elements, end = trace_chain(block, start)
        owner, bit = expected[index] if index < len(expected) else ("", 0)
        if end != f"scan_out[{index}]":
            faults.append(f"{start} {'ends at ' + end if end and end.startswith('scan_out') else end}")
            continue
        blocks = [element for element in elements if element[0] == "block"]
        flops = [element[1] for element in elements if element[0] == "flop"]
        chained |= {inst.getName() for inst in flops}
        if owner.startswith("u_"):
            if flops or len(blocks) != 1 or blocks[0][1].getName() != owner or blocks[0][2] != bit:
                faults.append(f"{start} is not {owner}/scan_in[{bit}] alone")
            continue
        clocks = {clock_root(inst.findITerm("CLK")) for inst in flops}
        if blocks:
            faults.append(f"{start} passes through a partition")
        elif not flops:
            faults.append(f"{start} holds no flop")
        elif clocks != {owner}:
            faults.append(f"{start} is clocked by {some(str(clock) for clock in clocks)}, not {owner}")
    scan_flops = [inst for inst in standard_cells(block) if is_flop(inst.getMaster()) and inst.getMaster().findMTerm("SI")]
    plain = [inst.getName() for inst in standard_cells(block) if is_flop(inst.getMaster()) and not inst.getMaster().findMTerm("SI")
             and not inst.getMaster().getName().startswith("DFFASRHQN")]
    # unclocked scan flops are spare cells for an ECO
    off = [inst.getName() for inst in scan_flops if inst.getName() not in chained and clock_root(inst.findITerm("CLK"))]
    spares = sum(1 for inst in scan_flops if inst.getName() not in chained) - len(off)
    if off:
        faults.append(f"{len(off)} clocked scan flops on no chain ({some(off, 2)})")
    if plain:
        faults.append(f"{len(plain)} flops without scan ({some(plain, 2)})")
    report.line("scan chains", not faults, some(faults, 3) if faults else
                f"{len(ports)} chains, {len(chained)} flops, no chain mixes clocks, {spares} spare flops off the chains")


def check_layers(report, block, settings, targets):
    top = targets["top_layer"]
    tech = block.getDataBase().getTech()
    level_of = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    faults = []
    stated = settings.get("route_layers", "").split("-")[-1]
    if stated != top:
        faults.append(f"route_layers ends at {stated or 'nothing'}, not {top}")
    for port in block.getBTerms():
        high = [layer for layer in port_layers(port) if level_of.get(layer, 0) > level_of[top]]
        if high:
            faults.append(f"port {port.getName()} on {high[0]}")
    for net in block.getNets():
        high = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires()
                if not box.isVia() and level_of.get(box.getTechLayer().getName(), 0) > level_of[top]}
        if high:
            faults.append(f"{net.getName()} on {some(high)}")
    report.line("routing layers", not faults, some(faults, 3) if faults else f"setting, ports and supply straps within M1 to {top}")


def check_partition_abstract_layers(report, masters):
    faults = []
    for master in masters:
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > 6:
                        faults.append(f"{master.getName()}/{mterm.getName()} on {layer.getName()}")
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > 6:
                faults.append(f"{master.getName()} obstruction on {layer.getName()}")
    report.line("partition layers", not faults and bool(masters), some(faults, 3) if faults else
                "no partition abstract" if not masters else "partitions use M1 to M6 only, M7 stays free for the top")


def check_slvt(report, block):
    cells = standard_cells(block)
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / len(cells) if cells else 0
    report.line("SLVT share", bool(cells) and share <= SLVT_SHARE_MAX,
                f"{len(slvt)} of {len(cells)} cells, {100 * share:.1f}% against {100 * SLVT_SHARE_MAX:.0f}%")


def utilization(block):
    """Cells, taps and macros over the core, fill and decap left out."""
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName()))
    return used / (core.dx() * core.dy())


def band_utilization(block, halo):
    """Standard cells over the core left beside the partitions and their keep-outs."""
    core = block.getCoreArea()
    kept = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            kept.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                         min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    xs = sorted({x for box in kept for x in (box[0], box[2])})
    ys = sorted({y for box in kept for y in (box[1], box[3])})
    covered = sum((right - left) * (high - low) for left, right in zip(xs, xs[1:]) for low, high in zip(ys, ys[1:])
                  if any(box[0] <= left and right <= box[2] and box[1] <= low and high <= box[3] for box in kept))
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells(block))
    return cells / (core.dx() * core.dy() - covered)


def check_utilization(report, block, settings, targets, start, record):
    placed = utilization(block)
    wanted = targets.get("utilization")
    # the spares that placement recorded, apart from the logic
    with open(record) as stream:
        names = {line.split()[0] for line in stream if line.strip()}
    core = block.getCoreArea()
    spares = [inst for inst in block.getInsts() if inst.getName() in names]
    if len(spares) != len(names):
        raise ValueError(f"{len(names) - len(spares)} spares of {record} not in the placement")
    spare_cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares)
    if wanted is None:
        halo = round(number(settings, "sram_halo") * 1000)
        share = band_utilization(block, halo)
        without = share * (1 - spare_cells / sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in standard_cells(block)))
        limit = number(settings, "place_utilization_max")
        report.line("utilization", share <= limit,
                    f"{100 * share:.1f}% of the core outside the partitions and their keep-outs ({100 * without:.2f}% without "
                    f"{len(spares)} spare cells, {100 * placed:.1f}% with the partitions), at most {100 * limit:.0f}%")
        return
    first = utilization(start)
    # the specification's starting figure is without spares, which add to it
    spare_area = spare_cells / (core.dx() * core.dy())
    report.line("utilization", abs(first - wanted) <= 0.01,
                f"{100 * first:.1f}% at the floorplan against {100 * wanted:.1f}%, {100 * (first + spare_area):.1f}% with "
                f"{len(spares)} spare cells, {100 * placed:.1f}% once placed")


def guarded(report, check, *arguments):
    """A check that cannot run fails."""
    try:
        check(report, *arguments)
    except Exception as error:
        report.line(check.__name__.removeprefix("check_").replace("_", " "), False, f"could not run: {type(error).__name__}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/placed.def)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL.tcl)")
    parser.add_argument("--start", help="floorplan DEF of a partition, for its starting utilization (default build/LEVEL/floorplan.def)")
    parser.add_argument("--lef", action="append", default=[], help="partition abstracts, for the top")
    parser.add_argument("--only", help="comma-separated checks: outline, partitions, keepouts, pins, columns, abstracts, macros, utilization, chains, layers, slvt")
    options = parser.parse_args()
    level = options.level
    targets = TARGETS[level]
    report = Report(pending_items(level))

    def_file = options.def_file or f"build/{level}/placed.def"
    settings_file = options.settings or f"flow/{level}.tcl"
    # the top's own pins and outline can be judged without the partitions' abstracts
    lefs = list(KIT_LEFS)
    if level == "alphecca_dpd" and not (options.only and set(options.only.split(",")) <= {"outline", "pins"}):
        lefs += options.lef or [f"build/{name}/views/{name}.lef" for name in PARTITION_SIDES]
    start_file = options.start or f"build/{level}/floorplan.def"
    inputs = [def_file, settings_file] + lefs + ([start_file] if "utilization" in targets else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    report.line("inputs", not missing, f"missing {some(missing)}" if missing else f"{def_file}, {settings_file} and {len(lefs)} LEF files")
    if missing:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    settings = read_settings(settings_file)
    database = odb.dbDatabase.create()
    for path in lefs:
        odb.read_lef(database, path)
    chip = odb.read_def(database.getTech(), def_file)
    block = chip.getBlock() if chip else None
    if block is None:
        report.line("inputs", False, f"{def_file} could not be read")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    masters = [master for lib in database.getLibs() for master in lib.getMasters() if master.getName() in PARTITION_SIDES]
    start = None
    if "utilization" in TARGETS[level]:
        first = odb.dbDatabase.create()
        for path in lefs:
            odb.read_lef(first, path)
        start = odb.read_def(first.getTech(), start_file).getBlock()
    if level == "alphecca_dpd":
        checks = [("outline", check_outline, block, targets, settings),
                  ("partitions", check_partitions, block, targets, settings),
                  ("keepouts", check_keepouts, block, settings, macros),
                  ("pins", check_pins, block, TOP_SIDES),
                  ("columns", check_top_columns, block),
                  ("abstracts", check_partition_pins, masters),
                  ("abstracts", check_partition_abstract_layers, masters)]
    else:
        checks = [("macros", check_memories, block, macros),
                  ("macros", check_memory_clocks, block, macros),
                  ("keepouts", check_keepouts, block, settings, macros),
                  ("pins", check_pins, block, PARTITION_SIDES[level])]
    checks += [("utilization", check_utilization, block, settings, targets, start, os.path.join(os.path.dirname(def_file), "spares.txt")),
               ("chains", check_chains, block, targets, level),
               ("layers", check_layers, block, settings, targets),
               ("slvt", check_slvt, block)]
    wanted = set(options.only.split(",")) if options.only else {key for key, *_ in checks}
    unknown = wanted - {key for key, *_ in checks}
    if unknown:
        report.line("inputs", False, f"no check named {some(unknown)}")
    for key, check, *arguments in checks:
        if key in wanted:
            guarded(report, check, *arguments)

    print(f"{report.passed} passed, {report.failed} failed")
    if report.open:
        print(f"{report.open} open items listed in signoff/pending")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    code = main()
    sys.stdout.flush()
    os._exit(code)
