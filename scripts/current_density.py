#!/usr/bin/env python3
# run as: openroad -python -no_splash -exit scripts/current_density.py, with the inputs in CHECK_* variables
import collections
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

import odb

failures = []


def say(text):
    print(f"current: {text}", flush=True)


def fail(item, text):
    failures.append(item)
    say(f"  {item}: {text}")


def stop(text):
    say(f"FAIL inputs, {text}")
    sys.exit(1)


def path_of(variable):
    value = os.environ.get(variable, "")
    if not value or not Path(value).is_file():
        stop(f"{variable} names no file ({value or 'unset'})")
    return Path(value)


OUT = Path(os.environ.get("CHECK_OUT", ""))
if not OUT.is_dir():
    stop(f"no sign-off output folder {OUT}")
LEF = path_of("CHECK_LEF")
SDC = path_of("CHECK_SDC")
LIBS = os.environ.get("CHECK_LIBS", "").split()
ODB = OUT / "layout" / "final.odb"
REPORT = OUT / "report.json"
for needed in (ODB, REPORT):
    if not needed.is_file():
        stop(f"no {needed}")
say(f"sign-off output {OUT}")

# limits from the technology LEF
limits = {}
kinds = {}
layer_name = None
for number, line in enumerate(LEF.read_text().splitlines(), 1):
    line = line.split("#")[0].strip()
    words = line.replace(";", " ; ").split()
    if not words:
        continue
    if words[0] == "LAYER" and len(words) >= 2:
        layer_name = words[1]
    elif words[0] == "END" and len(words) >= 2 and words[1] == layer_name:
        layer_name = None
    elif layer_name and words[0] == "TYPE":
        kinds[layer_name] = words[1]
    elif layer_name and words[0] == "DCCURRENTDENSITY":
        if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
            stop(f"{LEF.name} line {number}: DCCURRENTDENSITY of {layer_name} is not a single average value")
        limits[layer_name] = float(words[2])
if not limits:
    stop(f"{LEF} gives no DCCURRENTDENSITY")
say("limits of the technology LEF, " + ", ".join(
    f"{name} {value:g} mA{'/um' if kinds.get(name) == 'ROUTING' else ' a cut'}" for name, value in limits.items()))
say("the kit states these limits for 11 years at 105 C (SG13G2 Process Specification, Maximum Current Densities)")


def limit_amps(layer, size):
    # per um of width on a routing layer, per cut on a cut layer
    return limits[layer] * 1e-3 * size


# operating point of the ir check's currents
report = json.loads(REPORT.read_text())
checks = report.get("checks", {})
power_text = ""
for item in checks.get("power", {}).get("items", []):
    if item.get("name") == "total":
        power_text = item.get("text", "")
match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", power_text)
if not match or checks.get("ir", {}).get("status") is None:
    stop(f"{REPORT} has no power total with run, mode and corner, or no ir check")
say(f"supply currents of the ir check at the power check's operating point: mode {match.group(2)}, "
    f"corner {match.group(3)}, activity of the workload run {match.group(1)}")

database = odb.dbDatabase.create()
odb.read_db(database, str(ODB))
block = database.getChip().getBlock()
tech = database.getTech()
unit = block.getDefUnits()

routing = {}
cut_between = {}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING":
        routing[layer.getName()] = layer
        upper = layer.getUpperLayer()
        if upper is not None and upper.getType() == "CUT" and upper.getUpperLayer() is not None:
            cut_between[(layer.getName(), upper.getUpperLayer().getName())] = upper.getName()
for name in list(routing) + list(cut_between.values()):
    if name not in limits and name != "TopMetal2" and name != "TopVia2":
        stop(f"{LEF.name} gives no DCCURRENTDENSITY for {name}")


# grid of buckets for shapes
BUCKET = 10 * unit


class Shapes:
    def __init__(self, margin=unit):
        self.buckets = collections.defaultdict(list)
        self.margin = margin

    def add(self, box, item):
        for bx in range((box[0] - self.margin) // BUCKET, (box[2] + self.margin) // BUCKET + 1):
            for by in range((box[1] - self.margin) // BUCKET, (box[3] + self.margin) // BUCKET + 1):
                self.buckets[(bx, by)].append((box, item))

    def at(self, x, y, slack=0):
        found = []
        for box, item in self.buckets.get((x // BUCKET, y // BUCKET), ()):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                found.append((box, item))
        return found


def cut_count(via, cut_layer):
    if hasattr(via, "hasParams") and via.hasParams():
        parameters = via.getViaParams()
        return parameters.getNumCutRows() * parameters.getNumCutCols()
    return sum(1 for box in via.getBoxes() if box.getTechLayer().getName() == cut_layer)


def via_cut_layer(via):
    names = [box.getTechLayer().getName() for box in via.getBoxes()
             if box.getTechLayer().getType() == "CUT"]
    return names[0] if names else None


# supply grid. The solver can put a via's node on the wire below up to a few um beyond the via, at the wire's
# nearest node, so a via row takes the via of its cut layer nearest to either end within VIA_REACH
VIA_REACH = 5 * unit
say("supply grid")
ir_folder = OUT / "ir"
worst_layer = {}
sram_worst = {}
sram_rows = collections.Counter()
rows_read = 0
supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
if not supply_nets:
    stop("the layout has no supply net")
macros = set()
for net in supply_nets:
    table = ir_folder / f"{net.getName()}.current.csv"
    if not table.is_file():
        fail("grid", f"no {table}")
        continue
    shapes = collections.defaultdict(Shapes)
    vias = collections.defaultdict(lambda: Shapes(VIA_REACH))
    via_list = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cut = via_cut_layer(via)
                center = box.getViaXY()
                entry = len(via_list)
                via_list.append((cut, cut_count(via, cut), center[0], center[1]))
                vias[cut].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), entry)
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer.getType() == "ROUTING":
                        shapes[layer.getName()].add((center[0] + part.xMin(), center[1] + part.yMin(),
                                                     center[0] + part.xMax(), center[1] + part.yMax()), None)
            else:
                shapes[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                shapes[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()), None)
    for terminal in net.getITerms():
        instance = terminal.getInst()
        owner = None
        if instance.getMaster().isBlock():
            owner = (instance.getName(), terminal.getMTerm().getName())
            macros.add(instance.getName())
        for layer, rect in terminal.getGeometries():
            shapes[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), owner)

    def macro_pin(layer, x, y):
        for box, owner in shapes[layer].at(x, y):
            if owner is not None:
                return owner
        return None

    via_current = collections.defaultdict(float)
    via_owner = {}
    unmatched = collections.Counter()
    with table.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or not header[0].startswith("Node0 Layer"):
            fail("grid", f"{table.name}: unexpected header {header}")
            continue
        for line_number, row in enumerate(reader, 2):
            rows_read += 1
            try:
                first, x0, y0, second, x1, y1, amps = row
                x0, y0, x1, y1 = (int(round(float(value) * unit)) for value in (x0, y0, x1, y1))
                amps = abs(float(amps))
            except ValueError:
                fail("grid", f"{table.name} line {line_number} is not parsed: {','.join(row)}")
                continue
            if first not in routing or second not in routing:
                fail("grid", f"{table.name} line {line_number}: unknown layer in {','.join(row)}")
                continue
            if first == second:
                if first not in limits:
                    fail("grid", f"{table.name} line {line_number}: no limit for {first}")
                    continue
                # the widest shape that holds both ends, else the narrower of the shapes at either end
                at_first = shapes[first].at(x0, y0, 1)
                at_second = shapes[first].at(x1, y1, 1)
                common = [box for box, _ in at_first if box in {b for b, _ in at_second}]
                horizontal = abs(x1 - x0) >= abs(y1 - y0)

                def across(box):
                    if x0 == x1 or y0 == y1:
                        return box[3] - box[1] if horizontal else box[2] - box[0]
                    return min(box[2] - box[0], box[3] - box[1])

                if common:
                    width = max(across(box) for box in common)
                elif at_first and at_second:
                    width = min(max(across(box) for box, _ in at_first), max(across(box) for box, _ in at_second))
                else:
                    unmatched[first] += 1
                    if unmatched[first] <= 3:
                        fail("grid", f"{table.name} line {line_number}: no {first} shape of {net.getName()} "
                             f"at an end of {','.join(row)}")
                    continue
                ratio = amps / limit_amps(first, width / unit)
                place = f"({x0 / unit:g}, {y0 / unit:g}) to ({x1 / unit:g}, {y1 / unit:g})"
                text = f"{amps * 1e3:.4g} mA in {width / unit:g} um on {net.getName()} at {place}"
                if ratio > worst_layer.get(first, (-1,))[0]:
                    worst_layer[first] = (ratio, text)
                owner = macro_pin(first, x0, y0) or macro_pin(first, x1, y1)
                if owner:
                    sram_rows[(owner[0], "segments")] += 1
                    if ratio > sram_worst.get(owner[0], (-1,))[0]:
                        sram_worst[owner[0]] = (ratio, f"{first} pin {owner[1]}, {text}")
            else:
                low, high = (first, second) if (first, second) in cut_between else (second, first)
                cut = cut_between.get((low, high))
                if cut is None or cut not in limits:
                    fail("grid", f"{table.name} line {line_number}: no cut layer with a limit joins {first} and {second}")
                    continue
                near = {}
                for x, y in ((x0, y0), (x1, y1)):
                    for box, entry in vias[cut].at(x, y, VIA_REACH):
                        center = via_list[entry][2:]
                        near[entry] = min(near.get(entry, math.inf),
                                          math.hypot(center[0] - x, center[1] - y))
                if not near:
                    unmatched[cut] += 1
                    if unmatched[cut] <= 3:
                        fail("grid", f"{table.name} line {line_number}: no {cut} via of {net.getName()} "
                             f"at {','.join(row)}")
                    continue
                entry = min(near, key=near.get)
                # a via of several nodes is split over parallel rows, which add up
                via_current[entry] += amps
                lower_node = (x0, y0) if first == low else (x1, y1)
                owner = macro_pin(low, *lower_node)
                if owner:
                    via_owner[entry] = owner
    for layer, count in unmatched.items():
        if count > 3:
            say(f"  and {count - 3} more rows of {net.getName()} on {layer} without a shape")
    for entry, amps in via_current.items():
        cut, cuts, x, y = via_list[entry]
        ratio = amps / limit_amps(cut, cuts)
        text = f"{amps * 1e3:.4g} mA through {cuts} cuts on {net.getName()} at ({x / unit:g}, {y / unit:g})"
        if ratio > worst_layer.get(cut, (-1,))[0]:
            worst_layer[cut] = (ratio, text)
        if entry in via_owner:
            owner = via_owner[entry]
            sram_rows[(owner[0], "vias")] += 1
            if ratio > sram_worst.get(owner[0], (-1,))[0]:
                sram_worst[owner[0]] = (ratio, f"{cut} onto pin {owner[1]}, {text}")

say(f"  {rows_read} rows of {len(supply_nets)} supply nets")
order = {layer.getName(): number for number, layer in enumerate(tech.getLayers())}
for layer in sorted(worst_layer, key=order.get):
    ratio, text = worst_layer[layer]
    say(f"  {layer:<9} worst {ratio:.4f} of the limit, {text}")
    if ratio > 1:
        fail("grid", f"{layer} over its limit by {ratio:.3f}")
if not worst_layer:
    fail("grid", "no supply row was judged")

say("SRAM supply pins")
for name in sorted(macros):
    if name not in sram_worst:
        fail("sram", f"{name} has no supply row")
        continue
    ratio, text = sram_worst[name]
    say(f"  {name} worst {ratio:.4f} of {sram_rows[(name, 'segments')]} pin segments and "
        f"{sram_rows[(name, 'vias')]} vias, {text}")
    if not sram_rows[(name, "vias")]:
        fail("sram", f"{name} has no via onto its supply pins")
if sram_worst:
    name = max(sram_worst, key=lambda key: sram_worst[key][0])
    ratio, text = sram_worst[name]
    say(f"  worst SRAM connection {ratio:.4f} at {name}, {text}")
    if ratio > 1:
        fail("sram", f"{name} over its limit by {ratio:.3f}")

# signal nets: the whole switched charge of a net through its narrowest wire or via
def judge_nets():
    say("signal nets")
    clocks = []
    for line in SDC.read_text().splitlines():
        if line.strip().startswith("create_clock"):
            period = re.search(r"-period\s+([0-9.eE+-]+)", line)
            name = re.search(r"-name\s+(\S+)", line)
            if not period:
                stop(f"{SDC.name}: create_clock without a period: {line.strip()}")
            clocks.append((float(period.group(1)), name.group(1) if name else "?"))
    if not clocks:
        stop(f"{SDC} creates no clock")
    period, clock_name = min(clocks)
    frequency = 1e9 / period

    voltages = {}
    for library in LIBS:
        text = Path(library).read_text(errors="replace") if Path(library).is_file() else ""
        value = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.MULTILINE)
        if not value:
            stop(f"no nom_voltage in Liberty {library}")
        voltages[Path(library).name] = float(value.group(1))
    if not voltages:
        stop("CHECK_LIBS names no Liberty file")
    supply = max(voltages.values())
    supply_library = max(voltages, key=voltages.get)

    figures = report.get("figures", {})
    corners = {key[len("wire_capacitance_"):-len("_pf")]: value for key, value in figures.items()
               if key.startswith("wire_capacitance_") and key.endswith("_pf")}
    if not corners:
        stop(f"{REPORT} gives no wire capacitance per corner")
    corner = max(corners, key=corners.get)
    SPEF = OUT / "parasitics" / f"{corner}.spef"
    if not SPEF.is_file():
        stop(f"no {SPEF}")


    # pin capacitance of the same corner's Liberty files
    def pin_capacitances(path):
        cells = {}
        stack = []
        cell = None
        group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
        attribute = re.compile(r"^\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([0-9.eE+-]+)")
        scale = None
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        for line in text.splitlines():
            line = line.split("//")[0]
            unit_match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
            if unit_match:
                scale = float(unit_match.group(1)) * {"pf": 1e-12, "ff": 1e-15}[unit_match.group(2).lower()]
            opened = group.match(line)
            if opened:
                stack.append((opened.group(1), opened.group(2)))
                if opened.group(1) == "cell":
                    cell = cells.setdefault(opened.group(2), {})
                line = line[opened.end():]
            value = attribute.match(line)
            if value and stack and stack[-1][0] in ("pin", "bus") and cell is not None:
                name = stack[-1][1]
                cell[name] = max(cell.get(name, 0.0), float(value.group(2)))
            for character in line:
                if character == "{":
                    stack.append(("", ""))
                elif character == "}":
                    if stack:
                        stack.pop()
        if scale is None:
            stop(f"no capacitive_load_unit in Liberty {path}")
        return {name: {pin: value * scale for pin, value in pins.items()} for name, pins in cells.items()}


    pin_farads = {}
    corner_libraries = [library for library in LIBS if Path(library).name.endswith(f"{corner}.lib")]
    if not corner_libraries:
        stop(f"CHECK_LIBS holds no Liberty file of the corner {corner}")
    for library in corner_libraries:
        pin_farads.update(pin_capacitances(library))


    def pin_farad(cell, pin):
        pins = pin_farads.get(cell)
        if pins is None:
            return None
        if pin in pins:
            return pins[pin]
        return pins.get(re.sub(r"\[\d+\]$", "", pin))


    # parasitics: total capacitance and connections of each net
    spef_farads = None
    names = {}
    spef_nets = {}
    unescape = re.compile(r"\\(.)")
    with SPEF.open(errors="replace") as handle:
        current = None
        section = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                spef_farads = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                current = {"farads": float(words[2]), "pins": []}
                spef_nets[unescape.sub(r"\1", name)] = current
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "conn" and line.startswith("*I"):
                words = line.split()
                if "*D" not in words:
                    stop(f"{SPEF.name}: no cell in {line.strip()}")
                # the driver's own output carries no load
                if words[2] != "O":
                    pin = words[1].split(":")[-1]
                    current["pins"].append((words[words.index("*D") + 1], unescape.sub(r"\1", pin)))
    if spef_farads is None or not spef_nets:
        stop(f"{SPEF} has no C_UNIT or no net")

    say(f"  C from {SPEF.relative_to(OUT)} (the corner of the largest wire capacitance, C_UNIT "
        f"{spef_farads / 1e-12:g} pF) with pin capacitance of its Liberty files, V {supply:g} V ({supply_library}), "
        f"f {frequency / 1e6:.2f} MHz ({clock_name}, {SDC.name}); I = 2CVf on clock nets, CVf on others")

    # the flow's extraction of the filled layout, with every fill shape as a wire of the ground net, which sign-off's
    # extraction leaves out; each net takes the larger of the two totals
    filled = {}
    fill_path = os.environ.get("CHECK_FILL_SPEF", "")
    if fill_path:
        fill_spef = Path(fill_path)
        if not fill_spef.is_file():
            stop(f"CHECK_FILL_SPEF names no file ({fill_path})")
        fill_farads = None
        fill_names = {}
        in_map = False
        with fill_spef.open(errors="replace") as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    words = line.split()
                    fill_farads = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif line.startswith("*D_NET"):
                    in_map = False
                    words = line.split()
                    filled[unescape.sub(r"\1", fill_names.get(words[1], words[1]))] = float(words[2])
                elif in_map and line.startswith("*"):
                    words = line.split()
                    if len(words) == 2:
                        fill_names[words[0]] = words[1]
        if fill_farads is None or not filled:
            stop(f"{fill_spef} has no C_UNIT or no net")
        filled = {name: value * fill_farads for name, value in filled.items()}
        unfilled = [name for name in spef_nets if name not in filled]
        if unfilled:
            fail("nets", f"{len(unfilled)} nets of sign-off's parasitics are not in {fill_spef.name}, such as {unfilled[0]}")
        say(f"  C of each net the larger of sign-off's and {fill_spef} (the flow's extraction with the fill as "
            f"ground wiring, C_UNIT {fill_farads / 1e-12:g} pF)")
    else:
        say("  C of sign-off's extraction alone, which leaves fill out (CHECK_FILL_SPEF not set)")


    # wires of a net: segments and vias with their limits
    def decode(net):
        wire = net.getWire()
        if wire is None:
            return None
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        Decoder = odb.dbWireDecoder
        edges = []
        layer = None
        width = None
        point = None
        while True:
            operation = decoder.next()
            if operation == Decoder.END_DECODE:
                break
            if operation in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
                layer = decoder.getLayer()
                width = layer.getWidth()
                point = None
            elif operation == Decoder.RULE:
                width = decoder.getRule().getWidth()
            elif operation in (Decoder.POINT, Decoder.POINT_EXT):
                xy = decoder.getPoint()
                here = (xy[0], xy[1])
                if point is not None and here != point:
                    edges.append(("wire", layer.getName(), width, point, here))
                point = here
            elif operation in (Decoder.TECH_VIA, Decoder.VIA):
                via = decoder.getTechVia() if operation == Decoder.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                cut = via_cut_layer(via)
                edges.append(("via", cut, cut_count(via, cut), (bottom.getName(),) + point, (top.getName(),) + point))
                layer = top if layer.getName() == bottom.getName() else bottom
        return edges


    def edge_limit(edge):
        kind, layer, size = edge[0], edge[1], edge[2]
        if layer not in limits:
            return None
        return limit_amps(layer, size / unit) if kind == "wire" else limit_amps(layer, size)


    def describe(edge):
        if edge[0] == "wire":
            return f"{edge[1]} {edge[2] / unit:g} um wide at ({edge[3][0] / unit:g}, {edge[3][1] / unit:g})"
        return f"{edge[1]} via of {edge[2]} cuts at ({edge[3][1] / unit:g}, {edge[3][2] / unit:g})"


    # the net's charge shared out along its wires from the driver: wire capacitance by length, pin capacitance at pins
    def tree_ratio(net, edges, wire_farads, factor):
        nodes = collections.defaultdict(list)
        keyed = []
        for edge in edges:
            if edge[0] == "wire":
                keyed.append((edge, (edge[1],) + edge[3], (edge[1],) + edge[4]))
            else:
                keyed.append((edge, edge[3], edge[4]))
        points = collections.defaultdict(set)
        for _, first, second in keyed:
            points[first[0]].update((first[1:], second[1:]))
        split = []
        for edge, first, second in keyed:
            if edge[0] != "wire":
                split.append((edge, first, second, 0))
                continue
            (x0, y0), (x1, y1) = first[1:], second[1:]
            inside = [p for p in points[edge[1]] if (x0 == x1 == p[0] and min(y0, y1) < p[1] < max(y0, y1))
                      or (y0 == y1 == p[1] and min(x0, x1) < p[0] < max(x0, x1))]
            chain = [first[1:]] + sorted(inside, key=lambda p: abs(p[0] - x0) + abs(p[1] - y0)) + [second[1:]]
            for a, b in zip(chain, chain[1:]):
                split.append((edge, (edge[1],) + a, (edge[1],) + b, abs(a[0] - b[0]) + abs(a[1] - b[1])))
        for number, (edge, first, second, length) in enumerate(split):
            nodes[first].append((number, second))
            nodes[second].append((number, first))
        total_length = sum(item[3] for item in split)
        farads = collections.defaultdict(float)
        for edge, first, second, length in split:
            share = wire_farads * length / total_length if total_length else 0.0
            farads[first] += share / 2
            farads[second] += share / 2
        if not total_length:
            for node in nodes:
                farads[node] += wire_farads / len(nodes)

        root = None
        terminals = [(terminal.getGeometries(), terminal.getIoType(), terminal.getInst().getMaster().getName(),
                      terminal.getMTerm().getName()) for terminal in net.getITerms()]
        for port in net.getBTerms():
            boxes = [(box.getTechLayer(), box) for pin in port.getBPins() for box in pin.getBoxes()]
            terminals.append((boxes, "OUTPUT" if port.getIoType() == "INPUT" else "INPUT", None, port.getName()))
        for geometries, direction, cell, pin in terminals:
            found = None
            for layer, rect in geometries:
                for node in nodes:
                    if node[0] == layer.getName() and rect.xMin() <= node[1] <= rect.xMax() \
                            and rect.yMin() <= node[2] <= rect.yMax():
                        found = node
                        break
                if found:
                    break
            if found is None:
                return None, f"pin {pin} meets no wire"
            if cell is not None:
                farads[found] += pin_farad(cell, pin) or 0.0
            if direction in ("OUTPUT", "INOUT") and root is None:
                root = found
        if root is None:
            return None, "no driver"
        parent = {root: None}
        order = [root]
        for node in order:
            for number, other in nodes[node]:
                if other not in parent:
                    parent[other] = (node, number)
                    order.append(other)
        if len(parent) != len(nodes):
            return None, f"{len(nodes) - len(parent)} wire points are not reached from the driver"
        downstream = dict(farads)
        worst = (0.0, None, 0.0)
        for node in reversed(order[1:]):
            above, number = parent[node]
            downstream[above] += downstream[node]
            edge = split[number][0]
            amps = factor * downstream[node]
            ratio = amps / edge_limit(edge)
            if ratio > worst[0]:
                worst = (ratio, edge, amps)
        return worst, None


    nets_by_name = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            nets_by_name[net.getName().replace("\\", "")] = net
    missing = [name for name in spef_nets if name not in nets_by_name]
    if missing:
        fail("nets", f"{len(missing)} nets of the parasitics are not in the layout, such as {missing[0]}")

    judged = 0
    larger_filled = 0
    bounds = []
    worst_bound = (0.0, None)
    unknown_pins = set()
    without_wire = []
    for name, entry in spef_nets.items():
        net = nets_by_name.get(name)
        if net is None:
            continue
        edges = decode(net)
        if not edges:
            if len(entry["pins"]) + len(net.getBTerms()) > 1:
                without_wire.append(name)
            continue
        pin_total = 0.0
        for cell, pin in entry["pins"]:
            value = pin_farad(cell, pin)
            if value is None:
                unknown_pins.add(f"{cell}/{pin}")
            else:
                pin_total += value
        wire_farads = entry["farads"] * spef_farads
        if name in filled and filled[name] > wire_farads:
            wire_farads = filled[name]
            larger_filled += 1
        clock = net.getSigType() == "CLOCK"
        factor = (2 if clock else 1) * supply * frequency
        amps = factor * (wire_farads + pin_total)
        narrowest = None
        for edge in edges:
            limit = edge_limit(edge)
            if limit is None:
                fail("nets", f"{name}: no limit for {edge[1]}")
                continue
            if narrowest is None or limit < narrowest[0]:
                narrowest = (limit, edge)
        if narrowest is None:
            continue
        judged += 1
        ratio = amps / narrowest[0]
        if ratio > worst_bound[0]:
            worst_bound = (ratio, f"{name}{' (clock)' if clock else ''}, {amps * 1e3:.4g} mA from "
                                  f"{(wire_farads + pin_total) * 1e15:.1f} fF through {describe(narrowest[1])}")
        bounds.append((ratio, name, net, edges, wire_farads, factor))

    if unknown_pins:
        fail("nets", f"{len(unknown_pins)} pins without a capacitance in the Liberty files, such as {sorted(unknown_pins)[0]}")
    if without_wire:
        fail("nets", f"{len(without_wire)} nets of several pins have no wire, such as {without_wire[0]}")
    if filled:
        say(f"  {larger_filled} nets took the filled layout's capacitance")
    say(f"  {judged} nets judged, worst bound {worst_bound[0]:.4f} on {worst_bound[1]}")
    # the nets over the bound, and always the highest ten so that the tracing is seen to work
    bounds.sort(key=lambda item: item[0], reverse=True)
    over_bound = sum(1 for item in bounds if item[0] > 1)
    traced = bounds[:max(over_bound, 10)]
    say(f"  {over_bound} nets over the bound, {len(traced)} worked out along their wires")
    worst_tree = (0.0, None)
    for ratio, name, net, edges, wire_farads, factor in traced:
        result, problem = tree_ratio(net, edges, wire_farads, factor)
        if result is None:
            fail("nets", f"{name} is over its bound by {ratio:.3f} and its wires cannot be traced: {problem}")
            continue
        tree, edge, amps = result
        say(f"    {name} bound {ratio:.4f}, along its wires {tree:.4f}, {amps * 1e3:.4g} mA in {describe(edge)}")
        if tree > worst_tree[0]:
            worst_tree = (tree, name)
        if tree > 1:
            fail("nets", f"{name} over the limit by {tree:.3f} along its wires")
    if traced:
        say(f"  worst along the wires {worst_tree[0]:.4f} on {worst_tree[1]}")


nets_judged = "nets" in os.environ.get("CHECK_PARTS", "grid nets").split()
if nets_judged:
    judge_nets()
else:
    say("signal nets left out of this run by CHECK_PARTS")

if failures:
    say(f"FAIL {', '.join(sorted(set(failures)))}, see the lines above")
    sys.exit(1)
if not nets_judged:
    say("PASS grid and SRAM supply pins, signal nets not judged")
    sys.exit(0)
say("PASS all, every supply row, SRAM supply pin and signal net within the kit's limits")
