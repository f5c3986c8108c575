#!/usr/bin/env python3
# Copies the flow's filled parasitics for the current density check with the first net's total capacitance
# raised: current_fill_bad.py SPEF COPY PF writes COPY with the first *D_NET's total set to PF in the file's
# capacitance unit, and the net's name, from the name map, to COPY.net
import sys
from pathlib import Path

source, copy, value = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
names = {}
changed = None
copy.parent.mkdir(parents=True, exist_ok=True)
with source.open(errors="replace") as handle, copy.open("w") as out:
    in_map = False
    for line in handle:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and len(line.split()) == 2 and not line.startswith("*D_NET"):
            key, name = line.split()
            names[key] = name
        elif line.startswith("*D_NET"):
            in_map = False
            if changed is None:
                words = line.split()
                changed = names.get(words[1], words[1]).replace("\\", "")
                line = f"*D_NET {words[1]} {value}\n"
        out.write(line)
if changed is None:
    sys.exit(f"no *D_NET in {source}")
Path(f"{copy}.net").write_text(changed + "\n")
print(f"{copy}: the total capacitance of {changed} set to {value}")
