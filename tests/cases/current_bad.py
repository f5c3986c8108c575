#!/usr/bin/env python3
# Copies a sign-off output folder's view for the current density check with one supply current file changed:
# current_bad.py OUT COPY raise LAYER AMPS sets the first segment on LAYER to AMPS, and
# current_bad.py OUT COPY rename LAYER NAME gives its first segment an unknown layer. The changed row goes to
# COPY/changed.txt and its first end to COPY/place.txt.
import sys
from pathlib import Path

source, copy, change, layer, value = Path(sys.argv[1]), Path(sys.argv[2]), *sys.argv[3:6]
(copy / "ir").mkdir(parents=True, exist_ok=True)
for name in ("layout", "parasitics", "report.json"):
    link = copy / name
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to((source / name).resolve())

tables = sorted((source / "ir").glob("*.current.csv"))
if not tables:
    sys.exit(f"no current file in {source / 'ir'}")
for table in tables:
    lines = table.read_text().splitlines(keepends=True)
    if table == tables[0]:
        for number, line in enumerate(lines[1:], 1):
            fields = line.rstrip("\n").split(",")
            if fields[0] == layer and fields[3] == layer:
                if change == "raise":
                    fields[6] = value
                else:
                    fields[0] = fields[3] = value
                lines[number] = ",".join(fields) + "\n"
                (copy / "changed.txt").write_text(f"{table.name} line {number + 1}: {','.join(fields)}\n")
                (copy / "place.txt").write_text(f"({float(fields[1]):g}, {float(fields[2]):g})\n")
                break
        else:
            sys.exit(f"no {layer} segment in {table}")
    (copy / "ir" / table.name).write_text("".join(lines))
