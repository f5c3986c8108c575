#!/usr/bin/env python3
# Copies a GDS with one 2 um square added on Activ (1/0) and one on TopMetal1 (126/0) in the top cell, or on the
# layers given as LAYER/DATATYPE after the two file names.
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layers = [tuple(int(part) for part in item.split("/")) for item in sys.argv[3:]] or [(1, 0), (126, 0)]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
center = top.bbox().center()
size = int(2.0 / layout.dbu)

# each square goes east of the centre onto the first place where its layer is empty, because a square over an
# existing shape leaves the mask as it was
for layer, datatype in layers:
    index = layout.layer(layer, datatype)
    for step in range(2000):
        square = kdb.Box(size, size).moved(center.x + step * size, center.y)
        if top.begin_shapes_rec_touching(index, square).at_end():
            top.shapes(index).insert(square)
            print(f"gds_bad: square on {layer}/{datatype} at {square.to_dtype(layout.dbu)}")
            break
    else:
        sys.exit(f"gds_bad: no empty place on {layer}/{datatype} east of the centre")

layout.write(target)
