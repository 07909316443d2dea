#!/usr/bin/env python3
# ============================================================================
# rebudget.py
# Core port budgets from the flat timing boundary table
# ============================================================================

import argparse
import csv
import glob
import math
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SITES = [f"u_core_{index}" for index in range(8)]

# Port groups of the flat timing run, in the order of the budgets document
GROUPS = [
    ("evt", "in", "``evt_*``", {"evt_valid", "evt_marker", "evt_data[*]"}),
    ("credit", "out", "``evt_credit``", {"evt_credit"}),
    ("credit", "in", "``spk_credit``", {"spk_credit"}),
    ("spk", "out", "``spk_*``", {"spk_valid", "spk_marker", "spk_data[*]"}),
    ("cfg", "in", "``cfg_*``", {"cfg_req", "cfg_write", "cfg_addr[*]", "cfg_wdata[*]", "cfg_wstrb[*]"}),
    ("cfg", "out", "``cfg_*``", {"cfg_ack", "cfg_err", "cfg_rdata[*]"}),
    ("reset", "in", "``rst_n``", {"rst_n"}),
    ("scan", "in", "``scan_in``", {"scan_in[*]"}),
    ("scan", "out", "``scan_out``", {"scan_out[*]"}),
]

# In mission mode the top times no setup check on the scan data, so these
# keep the budget in force. The flat timing run leaves the same cells blank.
UNCHECKED = {("scan", "in", "max"), ("scan", "out", "max")}

# Setup budgets come from the slow corner, hold budgets from the fast one.
CORNERS = {"max": "SS", "min": "FF"}


def fail(message):
    print(f"rebudget: {message}", file=sys.stderr)
    sys.exit(1)


def orientation(site):
    # Odd sites are the east column, mirrored so that their pins face the spine.
    return "MY" if int(site.rsplit("_", 1)[1]) % 2 else "R0"


parser = argparse.ArgumentParser()
parser.add_argument("folder", nargs="?", default="build/flat_timing/final",
                    help="flat timing run with MODE_CORNER/boundary.csv")
parser.add_argument("--margin", type=float, default=25.0, help="ps added to each max delay")
parser.add_argument("--hold-margin", type=float, default=0.0, help="ps taken from each min delay")
parser.add_argument("--constraints", default="constraints/snn_core_func.sdc")
parser.add_argument("--sdc", metavar="FILE", help="write the budgets as an SDC include")
args = parser.parse_args()
os.chdir(ROOT)
if args.margin < 0 or args.hold_margin < 0:
    fail(f"negative margin {args.margin} or {args.hold_margin}")

# ----------------------------------------------------------------------------
# Budgets in force
# ----------------------------------------------------------------------------
# The constraints are read as text. A delay command on a group's ports must
# resolve to a number, or the script stops.
NUMBER = r"-?\d+(?:\.\d+)?"


def sdc_commands(path, seen):
    if path in seen:
        fail(f"{path} sources itself")
    seen.add(path)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error})")
    text = text.replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        # Only includes inside the repository are followed, so the sign-off
        # library's own SDC helpers stay out.
        sourced = re.fullmatch(r"source\s+(\S+)", line)
        if sourced and not os.path.isabs(sourced.group(1)):
            commands.extend(sdc_commands(sourced.group(1), seen))
        else:
            commands.append((path, line))
    return commands


def budgets_in_force(path):
    numbers = {}
    tables = {}
    ports = {}
    loops = {}
    delays = {}
    loop = None
    for source, line in sdc_commands(path, set()):
        if line == "}":
            loop = None
            continue
        found = re.fullmatch(r"set\s+(\w+)\s+(" + NUMBER + r")", line)
        if found:
            numbers[found.group(1)] = float(found.group(2))
            continue
        found = re.fullmatch(r"set\s+(\w+)\s+\[expr\s+\{round\((" + NUMBER + r")\s*\*\s*\$(\w+)\)\}\]", line)
        if found:
            factor, name = float(found.group(2)), found.group(3)
            if name not in numbers:
                fail(f"{source}: '{line}' uses ${name} before it is set")
            # Tcl rounds halves away from zero.
            numbers[found.group(1)] = float(math.floor(factor * numbers[name] + 0.5))
            continue
        found = re.fullmatch(r"set\s+(\w+)\s+\{((?:\s*\w+\s+" + NUMBER + r")+)\s*\}", line)
        if found:
            words = found.group(2).split()
            tables[found.group(1)] = {key: float(value) for key, value in zip(words[::2], words[1::2])}
            continue
        found = re.fullmatch(r"set\s+(\w+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\w+))\]", line)
        if found:
            ports[found.group(1)] = set((found.group(2) or found.group(3)).split())
            continue
        found = re.fullmatch(r"foreach\s+(\w+)\s+\[list\s+((?:\$\w+\s*)+)\]\s+\{", line)
        if found:
            loop = found.group(1)
            loops[loop] = re.findall(r"\$(\w+)", found.group(2))
            continue
        if not re.match(r"set_(input|output)_delay\b", line):
            continue

        command = re.fullmatch(r"set_(input|output)_delay\s+\{\*\}\$\w+\s+(.+?)\s+(\$\w+|\[get_ports\s+[^\]]+\])",
                               line)
        if not command:
            fail(f"{source}: unparsed delay '{line}'")
        direction = "in" if command.group(1) == "input" else "out"
        target = command.group(3)
        if target.startswith("[get_ports"):
            if target.split()[1].rstrip("]") == "scan_en":
                continue
            fail(f"{source}: '{line}' sets a delay on ports outside the groups' variables")
        target = target[1:]
        targets = loops[target] if target == loop else [target]
        options = command.group(2).split(None, 1)
        if options[0] in ("-max", "-min"):
            sides = [options[0][1:]]
            value = options[1] if len(options) > 1 else ""
        else:
            sides = ["max", "min"]
            value = command.group(2)
        value = value.strip()
        if re.fullmatch(NUMBER, value):
            figure = float(value)
        elif re.fullmatch(r"\$\w+", value) and value[1:] in numbers:
            figure = numbers[value[1:]]
        elif re.fullmatch(r"\[dict get \$\w+ (max|min)\]", value):
            table, key = re.fullmatch(r"\[dict get \$(\w+) (\w+)\]", value).groups()
            if key not in tables.get(table, {}):
                fail(f"{source}: '{line}' reads {key} of ${table}, which is not set")
            figure = tables[table][key]
        else:
            fail(f"{source}: cannot resolve the delay '{value}' in '{line}'")
        for name in targets:
            for side in sides:
                delays[(name, direction, side)] = figure

    if "period" not in numbers:
        fail(f"{path}: no 'set period' line")
    found = {}
    for group, direction, label, patterns in GROUPS:
        names = [name for name, members in ports.items() if members == patterns]
        if len(names) != 1:
            fail(f"{path}: {len(names)} variables hold the {group} {direction} ports {sorted(patterns)}")
        for side in ("max", "min"):
            if (names[0], direction, side) not in delays:
                fail(f"{path}: no {side} {'input' if direction == 'in' else 'output'} delay on ${names[0]}")
            found[(group, direction, side)] = delays[(names[0], direction, side)]
        found[(group, direction, "variable")] = names[0]
    return numbers["period"], found


period, in_force = budgets_in_force(args.constraints)

# ----------------------------------------------------------------------------
# Boundary tables
# ----------------------------------------------------------------------------
boundary_files = sorted(glob.glob(os.path.join(args.folder, "*", "boundary.csv")))
if not boundary_files:
    fail(f"no boundary.csv under {args.folder}")

rows = {}
for path in boundary_files:
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if None in row or None in row.values():
                fail(f"{path}: unparsed line {row}")
            if row["mode"] != "func" or row["corner"] not in CORNERS.values():
                continue
            key = (row["corner"], row["group"], row["direction"], row["site"])
            if key in rows:
                fail(f"{path}: {' '.join(key)} appears twice")
            rows[key] = (path, row)


def figure(text, path, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}: {what} is '{text}', not a number")


# Delay (ps) that the top imposes on the core at one site, counted from
# the site's mean register clock arrival
def measured(group, direction, side, site):
    corner = CORNERS[side]
    key = (corner, group, direction, site)
    if key not in rows:
        fail(f"{args.folder}: no func {corner} row for the {group} {direction} pins of {site}")
    path, row = rows[key]
    if figure(row["period_ps"], path, "period_ps") != period:
        fail(f"{path}: clk period {row['period_ps']} ps, the core's constraints say {period:g} ps")
    column = {("in", "max"): "late_arrival_ps", ("in", "min"): "early_arrival_ps",
              ("out", "max"): "setup_required_ps", ("out", "min"): "hold_required_ps"}[(direction, side)]
    text = row[column]
    if text == "":
        if (group, direction, side) in UNCHECKED:
            return None
        fail(f"{path}: {column} of the {group} {direction} pins of {site} is blank")
    value = figure(text, path, column)
    if direction == "in":
        return value
    # Output delay max = period + mean - setup required, min = mean - hold required
    return period - value if side == "max" else -value


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# The margins make every budget harder for the core: a max delay grows and is
# rounded up, a min delay shrinks and is rounded down. The max side carries
# the top's setup margin. The min side carries none by default: the top
# repairs hold at its own registers, and on the core's outputs a window of
# both margins was narrower than the spread of an output path between SS
# and FF (the spk_data outputs missed setup by 10 ps at SS once padded for
# hold at FF).
def propose(value, side):
    if side == "max":
        return math.ceil(round(value + args.margin, 3))
    return math.floor(round(value - args.hold_margin, 3))


def ps(value, digits=0):
    if value is None:
        return "none"
    return f"{value:.{digits}f}" if digits or not float(value).is_integer() else f"{value:.0f}"


results = []
for group, direction, label, _ in GROUPS:
    for side in ("max", "min"):
        figures = {site: measured(group, direction, side, site) for site in SITES}
        force = in_force[(group, direction, side)]
        if all(value is None for value in figures.values()):
            results.append((group, direction, label, side, None, None, force, force))
            continue
        if any(value is None for value in figures.values()):
            blank = [site for site, value in figures.items() if value is None]
            fail(f"the {group} {direction} {side} figure is blank at {', '.join(blank)} only")
        pick = max if side == "max" else min
        site = pick(SITES, key=lambda each: figures[each])
        results.append((group, direction, label, side, site, figures[site], propose(figures[site], side), force))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
run = os.path.basename(os.path.normpath(args.folder))
header = ["Ports", "Direction", "Delay", "Worst site", "Measured", "Proposed", "In force"]
body = []
for group, direction, label, side, site, value, proposal, force in results:
    body.append([label, "input" if direction == "in" else "output", f"{side} ({CORNERS[side]})",
                 "none" if site is None else f"{site} ({orientation(site)})", ps(value, 1), ps(proposal), ps(force)])
widths = [max(len(cells[index]) for cells in [header] + body) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()


origin = "the development run (placed top, no top parasitics)" if run == "development" else "the flat timing run"
print(textwrap.fill(
    f"The core's port budgets (ps) from {origin} in ``{os.path.normpath(args.folder)}`` are listed below with "
    f"the worst of the eight sites. Max delays come from ``func`` at SS and min delays from ``func`` at FF, "
    f"counted from the site's mean register clock arrival. Max delays carry a margin of {ps(args.margin)} ps "
    f"and min delays one of {ps(args.hold_margin)} ps.", 76))
print()
print("\n".join([rule, line(header), rule] + [line(cells) for cells in body] + [rule]))
kept = [label for group, direction, label, side, site, *_ in results if site is None]
if kept:
    print()
    print(textwrap.fill(f"{' and '.join(kept)} have no setup check in ``func``, so their max delays keep the "
                        "budget in force.", 76))

# ----------------------------------------------------------------------------
# SDC include
# ----------------------------------------------------------------------------
if args.sdc:
    name = os.path.basename(args.sdc)
    note = (f"Generated by scripts/rebudget.py from {os.path.normpath(args.folder)}, max delays at SS and "
            f"min delays at FF in func, with margins of {ps(args.margin)} ps and {ps(args.hold_margin)} ps.")
    text = ["# " + "=" * 76, f"# {name}", "# snn_core port budgets from flat timing (ps)", "# " + "=" * 76]
    text += textwrap.wrap(note, 78, initial_indent="# ", subsequent_indent="# ") + [""]
    variables = []
    for group, direction, label, _ in GROUPS:
        chosen = {side: proposal for g, d, _, side, _, _, proposal, _ in results if (g, d) == (group, direction)}
        variables.append((f"{in_force[(group, direction, 'variable')]}_delay", chosen))
    width = max(len(variable) for variable, _ in variables)
    for variable, chosen in variables:
        text.append(f"set {variable.ljust(width)} {{max {ps(chosen['max'])} min {ps(chosen['min'])}}}")
    with open(args.sdc, "w") as handle:
        handle.write("\n".join(text) + "\n")
