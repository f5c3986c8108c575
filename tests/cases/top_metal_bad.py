#!/usr/bin/env python3
# Copies a GDS with one 10 um square added on TopMetal2 (134/0) in the top cell.
import sys

import klayout.db as kdb

source, target = sys.argv[1:3]
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox().center()
size = int(5.0 / layout.dbu)
top.shapes(layout.layer(134, 0)).insert(kdb.Box(box.x - size, box.y - size, box.x + size, box.y + size))
layout.write(target)
