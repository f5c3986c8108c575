#!/usr/bin/env python3
"""Write a configuration's main sign-off figures into runs/signoff.csv.

Usage: record_figures.py REPORT_JSON NAME [CSV]

The figures of NAME in the CSV (default runs/signoff.csv) are replaced by those of the sign-off report, in the
file's order of names and figures, each with six significant digits.
"""
import csv
import json
import sys

FIGURES = ["bench_latency_cycles", "bench_transform_cycles", "cell_area_um2", "core_area_um2", "die_area_um2",
           "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
           "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]


def main():
    report_path, name = sys.argv[1:3]
    table = sys.argv[3] if len(sys.argv) > 3 else "runs/signoff.csv"
    with open(report_path) as channel:
        figures = json.load(channel)["figures"]
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        sys.exit(f"record: the report lacks {', '.join(missing)}")
    with open(table, newline="") as channel:
        rows = list(csv.reader(channel))
    header, body = rows[0], [row for row in rows[1:] if row and row[0] != name]
    names = list(dict.fromkeys(row[0] for row in body))
    new = [[name, figure, f"{figures[figure]:g}"] for figure in FIGURES]
    if name not in names:
        names.append(name)
    ordered = []
    for each in names:
        ordered.extend(new if each == name else [row for row in body if row[0] == each])
    with open(table, "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(ordered)
    print(f"record: {len(new)} figures of {name} in {table}")


if __name__ == "__main__":
    main()
