#!/usr/bin/env python3
# the keys in signoff/pending that a failed own check stands under, on one line:
# own_keys.py NAME CHECK FOLDER, with the configuration, the check's make target and the own checks' folder.
# A check that stopped before it judged anything gives no key, so that its failure never counts as listed.
import re
import sys
from pathlib import Path

name, check, folder = sys.argv[1], sys.argv[2], Path(sys.argv[3])


def text(relative):
    path = folder / relative
    return path.read_text(errors="replace") if path.is_file() else ""


def failed_items(log):
    items = []
    for match in re.finditer(r"^check: FAIL ([a-z][a-z ]*?)(?: in [^,\n]*)?,", log, re.MULTILINE):
        item = match.group(1).replace(" ", "_")
        if item not in items:
            items.append(item)
    return items


items = []
if check == "scan-sim" and "scan: FAIL" in text("scan/scan.log"):
    items = ["scan_shift"]
elif check == "four-state" and "four-state: FAIL" in text("four_state/four_state.log"):
    items = ["four_state"]
elif check == "layout-targets":
    items = failed_items(text("layout/targets.log") + text("layout/top_metal.log"))
elif check == "spares":
    items = ["spare_" + item for item in failed_items(text("spares/spares.log"))]
elif check == "fill-timing":
    match = re.search(r"^fill: FAIL ((?:(?:setup|hold) in \S+)(?:, (?:setup|hold) in \S+)*)$", text("fill/fill.log"),
                      re.MULTILINE)
    items = sorted({"fill_" + part.split()[0] for part in match.group(1).split(", ")}) if match else []
elif check == "fast-runs":
    # a run fails under a key only where every failure of the bench is one that a row explains
    causes = {"ddc_ready is not low during the core reset": "bench_clock",
              "aimed writes landed just after a decision": "context_aim"}
    found = []
    for log in sorted(folder.glob("*/run.log")):
        body = log.read_text(errors="replace")
        if body.rstrip().endswith("BENCH PASS"):
            continue
        failures = re.findall(r"^BENCH FAIL at \d+ ns: (.*)$", body, re.MULTILINE)
        keys = {key for failure in failures for cause, key in causes.items() if cause in failure}
        if not failures or any(not any(cause in failure for cause in causes) for failure in failures):
            found = None
            break
        found.extend(keys)
    items = sorted(set(found)) if found else []
elif check == "current":
    match = re.search(r"^current: FAIL ((?:grid|sram|nets)(?:, (?:grid|sram|nets))*), see", text("current.log"),
                      re.MULTILINE)
    items = ["current_" + item for item in match.group(1).split(", ")] if match else []

print(" ".join(f"{name}_{item}" for item in items))
