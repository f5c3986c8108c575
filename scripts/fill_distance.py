#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the filled DEF")
parser.add_argument("--lists", required=True,
                    help="the fill stage's folder, with fill_keep_outs.txt and a fill_CLASS_nets.txt for each class")
parser.add_argument("--examples", type=int, default=5, help="fill shapes listed for each class and layer that fails")
args = parser.parse_args()

# the least distance is looked for this far beyond the keep-out, and farther where nothing lies within it
REACH = 1.0
FAR_REACH = 10.0


def fail(message):
    print(f"fill distance: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# keep-out of each class on each filled layer, and the class's nets, as the fill stage wrote them
lists = Path(args.lists)
keep_out_file = lists / "fill_keep_outs.txt"
if not keep_out_file.is_file():
    fail(f"no keep-out list {keep_out_file}")
keep_outs = {}
for line in keep_out_file.read_text().splitlines():
    fields = line.split()
    if len(fields) != 3 or not re.fullmatch(r"\d+(\.\d+)?", fields[2]):
        fail(f"unparsed line in {keep_out_file}: {line}")
    keep_outs.setdefault(fields[0], {})[fields[1]] = float(fields[2])
if not keep_outs:
    fail(f"{keep_out_file} is empty")
layers = sorted({layer for table in keep_outs.values() for layer in table})

classes_of = defaultdict(set)
net_counts = {}
for name in keep_outs:
    net_file = lists / f"fill_{name}_nets.txt"
    if not net_file.is_file():
        fail(f"no net list {net_file}")
    nets = {unescape(line.strip()) for line in net_file.read_text().splitlines() if line.strip()}
    net_counts[name] = len(nets)
    for net in nets:
        classes_of[net].add(name)

# wires, patches, pins and fill as the LEF and DEF reader draws them, each wire, patch and pin with its net
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
for setting in ("produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_placement_blockages",
                "produce_regions", "produce_labels", "produce_lef_labels", "produce_special_routing",
                "produce_cell_outlines"):
    setattr(config, setting, False)
for setting in ("produce_routing", "produce_pins", "produce_fills", "produce_via_geometry"):
    setattr(config, setting, True)
config.net_property_name = "net"
layout = kdb.Layout()
try:
    layout.read(args.def_file, options)
except RuntimeError as error:
    fail(f"cannot read {args.def_file}: {error}")
top = layout.top_cell()
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for layer in layers:
    if f"{layer}.FILL" not in indexes:
        fail(f"no fill on {layer} in {args.def_file}")

shapes = defaultdict(kdb.Region)
for layer in layers:
    for suffix in ("", ".PIN"):
        if layer + suffix not in indexes:
            continue
        for shape in top.shapes(indexes[layer + suffix]).each():
            for name in classes_of.get(unescape(str(shape.property("net") or "")), ()):
                shapes[name, layer].insert(shape.polygon)

# the reader gives vias no net, so each via of a kept-out net is placed from its routing statement
via_shapes = {}


def via_geometry(via):
    if via not in via_shapes:
        cell = layout.cell(config.via_cellname_prefix + via)
        if cell is None:
            fail(f"via {via} of the NETS section is not in the layout")
        via_shapes[via] = [(layer, item.shape().polygon.transformed(item.trans()))
                           for layer in layers if layer in indexes
                           for item in cell.begin_shapes_rec(indexes[layer]).each()]
    return via_shapes[via]


STATEMENT = re.compile(r"^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+) (.*?)\s*;?\s*$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \) ?")
PATCH = re.compile(r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \) ?")
SKIPPED = re.compile(r"(?:(?:MASK|STYLE|TAPERRULE) \S+|TAPER) ?")
VIA = re.compile(r"([A-Za-z_][\w.\[\]]*) ?")
declared = None
net = None
def_nets = set()
vias = defaultdict(int)
patches = defaultdict(int)
with open(args.def_file) as channel:
    for line in channel:
        if declared is None:
            match = re.match(r"^NETS (\d+) ;", line)
            if match:
                declared = int(match.group(1))
            continue
        if line.startswith("END NETS"):
            break
        header = re.match(r"^\s*- (\S+)", line)
        if header:
            net = unescape(header.group(1))
            def_nets.add(net)
            continue
        if not re.match(r"^\s*(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) ", line):
            continue
        statement = STATEMENT.match(line)
        if not statement:
            fail(f"unparsed routing statement in {args.def_file}: {line.strip()}")
        classes = classes_of.get(net, ())
        text = statement.group(2)
        x = y = None
        position = 0
        while position < len(text):
            point = POINT.match(text, position)
            if point:
                x = x if point.group(1) == "*" else int(point.group(1))
                y = y if point.group(2) == "*" else int(point.group(2))
                position = point.end()
                continue
            patch = PATCH.match(text, position)
            skipped = SKIPPED.match(text, position)
            via = VIA.match(text, position)
            if patch and x is not None:
                for name in classes:
                    patches[name] += 1
                position = patch.end()
            elif skipped:
                position = skipped.end()
            elif via and x is not None:
                if classes:
                    geometry = via_geometry(via.group(1))
                    for name in classes:
                        vias[name] += 1
                        for layer, polygon in geometry:
                            shapes[name, layer].insert(polygon.moved(x, y))
                position = via.end()
            else:
                fail(f"unparsed routing statement in {args.def_file}: {line.strip()}")
if declared is None or len(def_nets) != declared:
    fail(f"read {len(def_nets)} nets of the {declared} that the NETS section of {args.def_file} declares")
missing = sorted(net for net in classes_of if net not in def_nets)
if missing:
    fail(f"{len(missing)} listed nets are not in {args.def_file}, first {missing[0]}")

# the checker marks a corner that faces a corner by a pair of single points, whose pair distance reads 0, so each
# pair's distance is taken from its end points
def point_gap(point, edge):
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length
    share = max(0.0, min(1.0, share))
    return math.hypot(point.x - edge.p1.x - share * dx, point.y - edge.p1.y - share * dy)


def gap(pair):
    return min(point_gap(pair.first.p1, pair.second), point_gap(pair.first.p2, pair.second),
               point_gap(pair.second.p1, pair.first), point_gap(pair.second.p2, pair.first))


# least distance in any direction from each class's shapes to the fill of each layer, and every fill shape nearer
# than the keep-out
dbu = layout.dbu
print(f"fill distance: {args.def_file}")
for name in keep_outs:
    print(f"fill distance: {name}, {net_counts[name]} nets, {vias[name]} vias, {patches[name]} patches")
rows = []
failed = []
for layer in layers:
    fill = kdb.Region(top.begin_shapes_rec(indexes[f"{layer}.FILL"]))
    fill.merged_semantics = False
    print(f"fill distance: {fill.count()} fill shapes on {layer}")
    for name in keep_outs:
        if layer not in keep_outs[name]:
            continue
        keep_out = keep_outs[name][layer]
        wires = shapes[name, layer]
        if wires.is_empty():
            rows.append((name, layer, keep_out, "-", 0))
            continue
        limit = round(keep_out / dbu)
        touching = fill.interacting(wires)
        pairs = wires.separation_check(fill, limit + round(REACH / dbu), metrics=kdb.Metrics.Euclidian,
                                       shielded=False)
        if pairs.is_empty() and touching.is_empty():
            pairs = wires.separation_check(fill, limit + round(FAR_REACH / dbu), metrics=kdb.Metrics.Euclidian)
        distances = [gap(pair) for pair in pairs.each()]
        if not touching.is_empty():
            least = "0.000"
        elif distances:
            least = f"{min(distances) * dbu:.3f}"
        else:
            least = f">{keep_out + FAR_REACH:.1f}"
        near_pairs = [pair for pair in pairs.each() if gap(pair) < limit]
        near = fill.interacting(kdb.Edges([pair.second for pair in near_pairs])).not_interacting(touching)
        count = touching.count() + near.count()
        rows.append((name, layer, keep_out, least, count))
        if count == 0:
            continue
        failed.append(f"{count} to {name} on {layer}")
        examples = [(polygon, 0) for polygon in touching.each()]
        for polygon in near.each():
            if len(examples) >= args.examples:
                break
            box = polygon.bbox()
            examples.append((polygon, min(gap(pair) for pair in near_pairs
                                          if box.contains(pair.second.p1) and box.contains(pair.second.p2))))
        for polygon, distance in examples[:args.examples]:
            print(f"fill distance:   {layer} fill {polygon.bbox().to_dtype(dbu)} lies {distance * dbu:.3f} um from "
                  f"the {name} nets")

print(f"fill distance: {'class':<9} {'layer':<10} {'keep-out':>8} {'least':>7} {'nearer':>6}")
for name, layer, keep_out, least, count in rows:
    print(f"fill distance: {name:<9} {layer:<10} {keep_out:8.3f} {least:>7} {count:6d}")
if failed:
    fail(f"fill nearer than the keep-out: {', '.join(failed)}")
print(f"fill distance: PASS every fill shape keeps its class's keep-out from the wires, vias, patches and pins of "
      f"{len(classes_of)} nets")
