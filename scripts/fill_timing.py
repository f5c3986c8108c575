#!/usr/bin/env python3
# setup and hold of every mode and corner with the fill, from the flow's final timing report, whose parasitics
# count each fill shape as a wire of the ground net: fill_timing.py REPORT EXTRACTION_LOG
import re
import sys
from pathlib import Path

SCENES = ("func_slow", "func_typical", "func_fast", "shift_slow", "shift_typical", "shift_fast")
ROW = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")


def fail(message):
    print(f"fill: FAIL {message}")
    sys.exit(1)


report, extraction_log = Path(sys.argv[1]), Path(sys.argv[2])
if not report.is_file():
    fail(f"no timing report {report}")
if not extraction_log.is_file():
    fail(f"no extraction log {extraction_log}")

# the extraction must have turned fill into ground wiring, or the report says nothing of the fill
counted = re.search(r"^flow: (\d+) fill shapes extracted as ground wiring$", extraction_log.read_text(), re.MULTILINE)
if not counted or int(counted.group(1)) == 0:
    fail(f"the extraction in {extraction_log} counted no fill")

lines = report.read_text().splitlines()
if not lines or lines[0].split() != ["scene", "setup", "wns", "setup", "tns", "hold", "wns", "hold", "tns"]:
    fail(f"{report} does not open with the table of scenes")
rows = {}
for line in lines[1:]:
    if not line.strip():
        break
    match = ROW.match(line)
    if not match:
        fail(f"unparsed line in {report}: {line}")
    rows[match.group(1)] = [float(value) for value in match.groups()[1:]]

missing = [scene for scene in SCENES if scene not in rows]
if missing:
    fail(f"no row for {' '.join(missing)} in {report}")

failed = []
for scene in SCENES:
    setup, _, hold, _ = rows[scene]
    print(f"fill: {scene} setup {setup:+.3f} ns, hold {hold:+.3f} ns with {counted.group(1)} fill shapes as ground wiring")
    if setup < 0:
        failed.append(f"setup in {scene}")
    if hold < 0:
        failed.append(f"hold in {scene}")
if failed:
    fail(", ".join(failed))
print("fill: PASS setup and hold of every scene with the fill")
