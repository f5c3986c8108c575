#!/usr/bin/env python3
# Copies a filled DEF with one fill shape moved onto a kept-out wire: fill_distance_bad.py DEF NET_LIST COPY takes
# the first net of NET_LIST that has a wire on a filled layer, and centres the first fill shape of that layer on
# the wire's first point
import re
import sys
from pathlib import Path

source, net_list, copy = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
WIRE = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) \( (?:-?\d+|\*) (?:-?\d+|\*) \)")
FILL = re.compile(r"^(\s*- LAYER (\S+) RECT )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)( ;\s*)$")

nets = [line.strip().replace("\\", "") for line in net_list.read_text().splitlines() if line.strip()]
lines = source.read_text().splitlines(keepends=True)
filled = set()
in_fills = False
for line in lines:
    in_fills = in_fills or line.startswith("FILLS ")
    match = FILL.match(line) if in_fills else None
    if match:
        filled.add(match.group(2))

# the first wire of the first listed net that has one on a filled layer
wires = {}
net = None
in_nets = False
for line in lines:
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        header = re.match(r"^\s*- (\S+)", line)
        if header:
            net = header.group(1).replace("\\", "")
        wire = WIRE.match(line)
        if wire and net not in wires and wire.group(1) in filled:
            wires[net] = (wire.group(1), int(wire.group(2)), int(wire.group(3)))
chosen = next((name for name in nets if name in wires), None)
if chosen is None:
    sys.exit(f"fill_distance_bad: no net of {net_list} has a wire on a filled layer of {source}")
layer, x, y = wires[chosen]

moved = None
in_fills = False
with copy.open("w") as out:
    for line in lines:
        in_fills = in_fills or line.startswith("FILLS ")
        match = FILL.match(line) if in_fills and moved is None else None
        if match and match.group(2) == layer:
            x1, y1, x2, y2 = (int(value) for value in match.group(3, 4, 5, 6))
            width, height = x2 - x1, y2 - y1
            moved = (x - width // 2, y - height // 2, x - width // 2 + width, y - height // 2 + height)
            line = f"{match.group(1)}( {moved[0]} {moved[1]} ) ( {moved[2]} {moved[3]} ){match.group(7)}"
            print(f"fill_distance_bad: {layer} fill ( {x1} {y1} ) ( {x2} {y2} ) moved to ( {moved[0]} {moved[1]} ) "
                  f"( {moved[2]} {moved[3]} ) onto {chosen} at ( {x} {y} )")
        out.write(line)
if moved is None:
    sys.exit(f"fill_distance_bad: no {layer} fill in {source}")
