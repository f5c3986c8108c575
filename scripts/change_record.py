#!/usr/bin/env python3
import argparse
import pathlib
import sys


def read_paths(folder):
    scenes = sorted(folder.glob("change_paths_*.txt"))
    if not scenes:
        sys.exit("record: no change_paths_*.txt in %s" % folder)
    table = {}
    order = []
    for path in scenes:
        scene = path.stem[len("change_paths_"):]
        lines = path.read_text().splitlines()
        if not lines or not lines[0].startswith("pin"):
            sys.exit("record: %s has no header" % path)
        for line in lines[1:]:
            fields = line.split()
            if len(fields) < 3:
                sys.exit("record: unparsed line in %s: %s" % (path, line))
            pin, setup, hold = fields[:3]
            if pin not in table:
                table[pin] = {}
                order.append(pin)
            table[pin][scene] = (setup, hold)
    return [path.stem[len("change_paths_"):] for path in scenes], order, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    out = []
    out.append("spares used")
    out.extend(args.folder.joinpath("change_spares.txt").read_text().splitlines())

    nets = args.folder.joinpath("change_nets.txt").read_text().split()
    out.append("")
    out.append("nets routed again: %d" % len(nets))
    out.extend("  " + name for name in nets)

    scenes, order, table = read_paths(args.folder)
    out.append("")
    out.append("worst slack through each moved pin, ns (setup/hold; - where no path of that kind passes)")
    out.append("%-32s" % "pin" + "".join("%16s" % scene for scene in scenes))
    for pin in order:
        cells = []
        for scene in scenes:
            setup, hold = table[pin].get(scene, ("?", "?"))
            cells.append("%16s" % ("%s/%s" % (setup, hold)))
        out.append("%-32s" % pin + "".join(cells))
    slacks = [float(value) for pin in order for scene in scenes for value in table[pin].get(scene, ())
              if value not in ("-", "?")]
    if not slacks:
        sys.exit("record: no slack figure in the path reports")

    report = args.gds.read_text().splitlines()
    differing = [line for line in report if line.rstrip().endswith("differs")]
    verdict = [line for line in report if line.startswith("gds: ")]
    if not verdict:
        sys.exit("record: the GDS comparison has no verdict line")
    out.append("")
    out.append("GDS layers that differ from the changed revision: %d" % len(differing))
    out.extend("  " + line for line in differing)
    out.append(verdict[-1])
    out.append("")
    out.append("smallest slack through a moved pin: %.3f ns" % min(slacks))

    args.out.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    if min(slacks) < 0:
        print("record: FAIL a path through a moved pin misses its timing by %.3f ns" % -min(slacks))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
