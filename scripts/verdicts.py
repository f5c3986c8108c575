#!/usr/bin/env python3
# the verdict line of every run of a build, and the judgment: it fails only on a failure that signoff/pending
# does not list. A sign-off run counts as listed when sign-off itself gives SIGNOFF OPEN; an own check counts as
# listed when every check that failed names its keys and each key has a row. A release run, NAME_release, whose
# bars leave nothing open, counts as listed when every check that failed there stands open in NAME's plain run. The current density check after each
# sign-off run, NAME_current, is judged as an own check, and a density run, NAME_density, which runs the drc check
# alone, passes on SIGNOFF PARTIAL and counts as listed where that names an open check. Each run's memory peak
# follows the verdicts.
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, type=Path, help="folder of the runs' logs, NAME.log each")
parser.add_argument("--pending", required=True, type=Path)
parser.add_argument("--phases", type=Path, help="phases of the build that stopped with an error, one a line")
parser.add_argument("--memory", type=Path, help="the memory sampler's peak")
parser.add_argument("runs", nargs="+")
arguments = parser.parse_args()

pending = set()
for line in arguments.pending.read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        pending.add(line.split()[0])

OWN_FAILED = re.compile(r"^signoff-own: (\S+) FAILED(?: under (.+))?$")
KILLED = re.compile(r"^(Killed|Terminated)$|^make.*\*\*\* .*(Error (12[89]|1[3-5][0-9])|Killed|Terminated)$")


def judge_signoff(lines, status, partial=False):
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    verdict = verdicts[-1] if verdicts else "no verdict line"
    if status == 0 and verdict.startswith("SIGNOFF PASS"):
        return "pass", verdict
    if status == 0 and partial and verdict.startswith("SIGNOFF PARTIAL"):
        return ("listed" if "; open: " in verdict else "pass"), verdict
    if status == 0 and verdict.startswith("SIGNOFF OPEN"):
        return "listed", verdict
    return "FAIL", verdict


def judge_own(lines, status):
    own = [line for line in lines if line.startswith("signoff-own: ")]
    if status == 0 and own and own[-1] == "signoff-own: PASS":
        return "pass", own[-1]
    failed = [OWN_FAILED.match(line) for line in own]
    failed = [match for match in failed if match]
    killed = status not in (0, 1, 2) or any(KILLED.search(line) for line in lines)
    if not failed:
        return "FAIL", own[-1] if own else "no verdict line"
    parts = []
    listed = not killed
    for match in failed:
        keys = (match.group(2) or "").split()
        missing = [key for key in keys if key not in pending]
        if not keys:
            parts.append(f"{match.group(1)} FAILED under no key")
            listed = False
        elif missing:
            parts.append(f"{match.group(1)} FAILED under {' '.join(keys)}, no row for {' '.join(missing)}")
            listed = False
        else:
            parts.append(f"{match.group(1)} FAILED under {' '.join(keys)}")
    verdict = "signoff-own: " + ", ".join(parts)
    if killed:
        verdict += ", and the run was killed"
    return ("listed" if listed else "FAIL"), verdict


def checks_after(verdict, word):
    match = re.search(rf"; {word}: ([a-z_]+(?:, [a-z_]+)*)", verdict)
    return set(match.group(1).split(", ")) if match else set()


def judge_release(verdict, plain_log):
    failed = checks_after(verdict, "failed")
    plain = [line for line in plain_log.read_text(errors="replace").splitlines()
             if line.startswith("SIGNOFF ")] if plain_log.is_file() else []
    if not failed or not plain or not plain[-1].startswith("SIGNOFF OPEN"):
        return "FAIL", verdict
    extra = sorted(failed - checks_after(plain[-1], "open"))
    if extra:
        return "FAIL", f"{verdict}, not open in the plain run: {', '.join(extra)}"
    return "listed", f"{verdict}, each open in the plain run"


counts = {"pass": 0, "listed": 0, "FAIL": 0}
for name in arguments.runs:
    log = arguments.dir / f"{name}.log"
    if not log.is_file():
        judgment, verdict = "FAIL", "no log"
    else:
        lines = log.read_text(errors="replace").splitlines()
        exits = [line for line in lines if re.fullmatch(r"exit \d+", line)]
        status = int(exits[-1].split()[1]) if exits else None
        if name.endswith(("_own", "_current")):
            judgment, verdict = judge_own(lines, status)
        else:
            judgment, verdict = judge_signoff(lines, status, partial=name.endswith("_density"))
        if judgment == "FAIL" and name.endswith("_release") and status == 1:
            judgment, verdict = judge_release(verdict, arguments.dir / f"{name[:-len('_release')]}.log")
        if status is None:
            verdict += ", no exit status"
        elif judgment == "FAIL" and status != 0:
            verdict += f", exit {status}"
    counts[judgment] += 1
    print(f"{name:<22} {judgment:<7} {verdict}")

if arguments.phases and arguments.phases.is_file():
    for line in arguments.phases.read_text().splitlines():
        if line.strip():
            counts["FAIL"] += 1
            print(f"{'build':<22} {'FAIL':<7} {line}")

peaks = [(name, arguments.dir / f"{name}.peak") for name in arguments.runs]
peaks = [(name, path.read_text().strip()) for name, path in peaks if path.is_file()]
for name, peak in peaks:
    print(f"{name:<22} {'memory':<7} {peak}")
if arguments.memory:
    peak = arguments.memory.read_text().strip() if arguments.memory.is_file() else "no sample"
    print(f"{'memory':<22} {'':<7} {peak}")

print(f"verdicts: {len(arguments.runs)} runs, {counts['pass']} passed, {counts['listed']} failed under listed rows, "
      f"{counts['FAIL']} failed otherwise")
sys.exit(1 if counts["FAIL"] else 0)
