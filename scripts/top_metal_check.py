#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

LAYER = "TopMetal2"

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="the kit's GDS layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
args = parser.parse_args()

# GDS layer numbers of the layer, from the kit's map
numbers = set()
with open(args.map) as map_file:
    for line in map_file:
        fields = line.split()
        if len(fields) == 4 and not fields[0].startswith("#"):
            if fields[0] == LAYER or (fields[0] == "NAME" and fields[1].startswith(LAYER + "/")):
                numbers.add(int(fields[2]))
if not numbers:
    print(f"check: FAIL top metal, no {LAYER} in {args.map}")
    sys.exit(1)


def count_shapes(layout, selected):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if selected(info):
            shapes = sum(1 for top in layout.top_cells() for _ in top.begin_shapes_rec(index).each())
            if shapes:
                counts[info.name or f"{info.layer}/{info.datatype}"] = shapes
    return counts


def report(name, counts):
    if counts:
        details = ", ".join(f"{shapes} on {layer}" for layer, shapes in sorted(counts.items()))
        print(f"check: FAIL top metal in {name}, {details}")
        return False
    print(f"check: PASS top metal in {name}, nothing on {LAYER}")
    return True


# the DEF is read by LEF layer name, since the kit's map drops purposes that it does not list (BLOCKAGE)
options = kdb.LoadLayoutOptions()
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
def_layout = kdb.Layout()
def_layout.read(args.def_file, options)
def_counts = count_shapes(def_layout, lambda info: info.name == LAYER or info.name.startswith(LAYER + "."))

gds_layout = kdb.Layout()
gds_layout.read(args.gds)
gds_counts = count_shapes(gds_layout, lambda info: info.layer in numbers)

passed = report(args.def_file, def_counts)
passed = report(args.gds, gds_counts) and passed
sys.exit(0 if passed else 1)
