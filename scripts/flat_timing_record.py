#!/usr/bin/env python3
# ============================================================================
# flat_timing_record.py
# Flat timing record by core site
# ============================================================================
"""Write the flat timing record of a run as reStructuredText.

Reads the per-site slack of every core port group (MODE_CORNER/groups.csv),
the inside-core paths (MODE_CORNER/paths.csv) of make flat-timing, and the
core's sign-off report.json. A missing session, field or figure is an error.
"""

import argparse
import csv
import json
import os
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
SITES = tuple(f"u_core_{index}" for index in range(8))
GROUP_NAMES = {
    ("evt", "in"): "``evt_*`` in",
    ("spk", "out"): "``spk_*`` out",
    ("cfg", "in"): "``cfg_*`` in",
    ("cfg", "out"): "``cfg_*`` out",
    ("credit", "in"): "``spk_credit`` in",
    ("credit", "out"): "``evt_credit`` out",
    ("reset", "in"): "``rst_n`` in",
    ("scan", "in"): "``scan_in`` in",
    ("scan", "out"): "``scan_out`` out",
}


def fail(message):
    sys.exit(f"flat_timing_record: {message}")


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule, *map(line, rows), rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="make flat-timing's output folder")
    parser.add_argument("core_report", help="the core's build/signoff/snn_core/report.json")
    parser.add_argument("--run", required=True, help="title of the run record that made the figures")
    arguments = parser.parse_args()

    slack = {}
    inside = {}
    for mode in MODES:
        for corner in CORNERS:
            session = os.path.join(arguments.folder, f"{mode}_{corner}")
            for row in read_rows(os.path.join(session, "groups.csv")):
                key = (row["group"], row["direction"])
                if key not in GROUP_NAMES or row["site"] not in SITES or row["check"] not in CHECKS:
                    fail(f"{session}/groups.csv: unknown row {row}")
                slack[(mode, corner, key, row["check"], row["site"])] = row["slack_ps"] or "none"
            for row in read_rows(os.path.join(session, "paths.csv")):
                if row["kind"] == "core":
                    inside[(mode, corner, row["check"])] = float(row["slack_ps"])

    with open(arguments.core_report) as stream:
        figures = json.load(stream)["figures"]

    lines = textwrap.wrap(
        "The worst slack (ps) of each group of core ports at each of the eight "
        f"sites, from *{arguments.run}*, is listed below for each mode and check, "
        "as the SS figure and the FF figure. A group without a timed path in a "
        "mode shows none.", 76) + [""]
    for mode in MODES:
        for check in CHECKS:
            rows = []
            for key, name in GROUP_NAMES.items():
                cells = [name]
                for site in SITES:
                    pair = [slack.get((mode, corner, key, check, site), "none") for corner in CORNERS]
                    cells.append(" / ".join(pair))
                rows.append(cells)
            header = ["ports"] + list(SITES)
            lines += table(f"Flat timing, {mode}, {check} slack (ps) at SS / FF", header, rows)

    lines += [
        "The worst slack (ps) of the paths inside the cores in the flat run is",
        "listed below beside the core's own sign-off.",
        "",
    ]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                if (mode, corner, check) not in inside:
                    fail(f"no inside-core {check} path in {mode} {corner}")
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    fail(f"the core report has no {name}")
                rows.append([mode, corner, check, f"{inside[(mode, corner, check)]:.1f}",
                             f"{figures[name] * 1e3:.1f}"])
    lines += table("Paths inside the cores, flat run against the core's sign-off",
                   ["mode", "corner", "check", "flat (ps)", "core sign-off (ps)"], rows)
    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
