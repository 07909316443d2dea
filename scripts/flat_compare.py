#!/usr/bin/env python3
# ============================================================================
# flat_compare.py
# Port group slack of two flat timing runs, side by side
# ============================================================================
# Reads the summary.csv of two runs of make flat-timing (before and after a
# change) and prints, for each core port group in func, the worst setup
# slack at SS and the worst hold slack over SS and FF, over the eight sites,
# as an RST table. A group or check missing from either run stops it.

import argparse
import csv
import sys

GROUPS = [("evt", "in", "``evt_*``"), ("credit", "out", "``evt_credit``"), ("credit", "in", "``spk_credit``"),
          ("spk", "out", "``spk_*``"), ("cfg", "in", "``cfg_*``"), ("cfg", "out", "``cfg_*``"),
          ("reset", "in", "``rst_n``"), ("scan", "in", "``scan_in``"), ("scan", "out", "``scan_out``")]


def read(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if None in row or None in row.values():
                    sys.exit(f"flat_compare: {path}: unparsed line {row}")
                if row["mode"] != "func":
                    continue
                rows[(row["corner"], row["group"], row["direction"], row["check"])] = row
    except OSError as error:
        sys.exit(f"flat_compare: cannot read {path} ({error})")
    return rows


def slack(rows, path, corner, group, direction, check):
    key = (corner, group, direction, check)
    if key not in rows:
        sys.exit(f"flat_compare: {path} has no func {corner} {check} row for {group} {direction}")
    text = rows[key]["slack_ps"]
    if text in ("", "none"):
        return None
    try:
        return float(text)
    except ValueError:
        sys.exit(f"flat_compare: {path}: slack '{text}' is not a number")


def cell(value):
    return "none" if value is None else f"{value:.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("before", help="summary.csv of the run before")
parser.add_argument("after", help="summary.csv of the run after")
args = parser.parse_args()
runs = [(path, read(path)) for path in (args.before, args.after)]

header = ["Ports", "Direction", "SS setup before", "SS setup after", "hold before", "hold after"]
body = []
for group, direction, label in GROUPS:
    line = [label, "input" if direction == "in" else "output"]
    setups = [slack(rows, path, "SS", group, direction, "setup") for path, rows in runs]
    holds = []
    for path, rows in runs:
        figures = [slack(rows, path, corner, group, direction, "hold") for corner in ("SS", "FF")]
        figures = [figure for figure in figures if figure is not None]
        holds.append(min(figures) if figures else None)
    body.append(line + [cell(setups[0]), cell(setups[1]), cell(holds[0]), cell(holds[1])])
widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in body:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
