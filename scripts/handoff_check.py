#!/usr/bin/env python3
# ============================================================================
# handoff_check.py
# Hand-off files, sign-off views and standalone SDC timing
# ============================================================================

import argparse
import hashlib
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "own_checks"))
from verdict import Verdict  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["path", "view", "bytes", "sha256", "source", "source_sha256", "stage", "stage_hash", "commit"]

# Keys of a sign-off configuration that name a hand-off view, and those that
# name something else. The synthesized netlist and the memory models are not
# handed off.
FILE_VIEWS = {"odb", "gds"}
FILE_OTHERS = {"synth"}
MACRO_VIEWS = {"lef", "gds", "lib"}
MACRO_OTHERS = {"name", "model"}

parser = argparse.ArgumentParser()
parser.add_argument("--manifest", required=True)
parser.add_argument("--root", default=ROOT, help="folder that the sign-off paths are relative to")
parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=LIST",
                    help="file listing a corner's Liberty (ss, tt, ff), SRAMs included")
parser.add_argument("--work", default=os.path.join(ROOT, "build/handoff_check"), help="folder of the session logs")
parser.add_argument("--sdc", action="append", default=[], metavar="PATH[=FILE]",
                    help="time only this hand-off SDC, read from FILE when given")
parser.add_argument("--sta", default="sta -no_splash -threads 2 -exit")
parser.add_argument("--openroad", default="openroad -no_init -no_splash -threads 2 -exit")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
parser.add_argument("configs", nargs="+", help="sign-off configurations (toml)")
args = parser.parse_args()

verdict = Verdict("check-handoff")


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
try:
    with open(args.manifest) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    verdict.stop(f"cannot read {args.manifest} ({error.strerror})")

rows = []
header_seen = False
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split()
    if not header_seen:
        if fields != COLUMNS:
            verdict.stop(f"{args.manifest}:{number} is not the column header ({' '.join(COLUMNS)})")
        header_seen = True
        continue
    if len(fields) != len(COLUMNS):
        verdict.stop(f"{args.manifest}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
    row = dict(zip(COLUMNS, fields))
    if not all(re.fullmatch(r"[0-9a-f]{64}", row[column]) for column in ("sha256", "source_sha256")):
        verdict.stop(f"{args.manifest}:{number} holds a checksum that is not a sha256")
    row["line"] = number
    rows.append(row)
if not rows:
    verdict.stop(f"{args.manifest} lists no file")

folder = os.path.dirname(os.path.abspath(args.manifest))
by_source = {}
for row in rows:
    by_source.setdefault(os.path.realpath(os.path.join(args.root, row["source"])), []).append(row)

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
for row in rows:
    path = os.path.join(folder, row["path"])
    if not os.path.isfile(path):
        verdict.rule(f"handoff {row['path']}", False, "missing")
        continue
    now = sha256(path)
    verdict.rule(f"handoff {row['path']}", now == row["sha256"],
                 "matches" if now == row["sha256"] else f"sha256 {now}, manifest {row['sha256']}")

# ----------------------------------------------------------------------------
# Sign-off views
# ----------------------------------------------------------------------------
views = []
for config in args.configs:
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except OSError as error:
        verdict.stop(f"cannot read {config} ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        verdict.stop(f"{config} is not TOML ({error})")

    for key, value in settings.get("files", {}).items():
        if key in FILE_VIEWS:
            views.append((f"{config} [files] {key}", value))
        elif key not in FILE_OTHERS:
            verdict.rule(f"{config} [files] {key}", False, "no hand-off view is known for this key")

    for macro in settings.get("macro", []):
        label = f"{config} [[macro]] {macro.get('name', '?')}"
        for key, value in macro.items():
            if key in MACRO_OTHERS:
                continue
            if key not in MACRO_VIEWS:
                verdict.rule(f"{label} {key}", False, "no hand-off view is known for this key")
            elif isinstance(value, dict):
                views.extend((f"{label} {key}.{corner}", path) for corner, path in value.items())
            else:
                views.append((f"{label} {key}", value))

if not views:
    verdict.stop(f"{', '.join(args.configs)} name no view")

for label, path in views:
    if not isinstance(path, str):
        verdict.rule(label, False, f"{path!r} is not a path")
        continue
    listed = by_source.get(os.path.realpath(os.path.join(args.root, path)))
    if not listed:
        verdict.rule(label, False, f"{path} is the source of no file in the manifest")
        continue
    if not os.path.isfile(os.path.join(args.root, path)):
        verdict.rule(label, False, f"{path} is missing")
        continue
    now = sha256(os.path.join(args.root, path))
    stale = [row for row in listed if row["source_sha256"] != now]
    if stale:
        verdict.rule(label, False, f"{path} has sha256 {now}, manifest line {stale[0]['line']} "
                                   f"({stale[0]['path']}) has {stale[0]['source_sha256']}")
    else:
        verdict.rule(label, True, f"{path} matches {', '.join(row['path'] for row in listed)}")

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------
# Each hand-off SDC is read in a bare sta session of hand-off files, and its
# port slacks must equal, to 0.1 ps, those of a reference session that loads
# the sign-off SDC, its helper and the routed database as sign-off does.
CORNERS = {"ss": "slow", "tt": "typical", "ff": "fast"}
TOLERANCE = 0.1
SCRIPT = os.path.join(ROOT, "scripts/handoff_ports.tcl")
CLASSES = [("input", 2, "in setup"), ("input", 3, "in hold"), ("output", 2, "out setup"), ("output", 3, "out hold")]

liberty = {}
for entry in args.liberty:
    corner, _, listing = entry.partition("=")
    if corner not in CORNERS or not listing:
        verdict.stop(f"--liberty {entry} is not CORNER=LIST with a corner of {', '.join(CORNERS)}")
    try:
        with open(listing) as handle:
            liberty[corner] = handle.read().split()
    except OSError as error:
        verdict.stop(f"cannot read the {corner} Liberty list {listing} ({error.strerror})")
    missing = [path for path in liberty[corner] if not os.path.isfile(path)]
    if not liberty[corner] or missing:
        verdict.stop(f"the {corner} Liberty list {listing} is empty or names missing files ({', '.join(missing[:3])})")

by_path = {row["path"]: row for row in rows}
replaced = {}
for entry in args.sdc:
    path, _, replacement = entry.partition("=")
    if path not in by_path or not by_path[path]["view"].startswith("sdc-"):
        verdict.stop(f"--sdc {path} is no SDC of the manifest")
    replaced[path] = os.path.abspath(replacement) if replacement else None

constraints = [row for row in rows if row["view"].startswith("sdc-") and (not replaced or row["path"] in replaced)]
if not constraints:
    verdict.rule("sdc", False, "the manifest lists no SDC")


def parse_session(log, ports):
    """(ports, unannotated, problems) of a session's log and port file."""
    problems = []
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    loading = False
    unannotated = None
    for line in lines:
        if line == "handoff_ports: sdc begin":
            loading = True
        elif line == "handoff_ports: sdc end":
            loading = False
        elif line.startswith("handoff_ports: FAIL "):
            problems.append(line[len("handoff_ports: FAIL "):])
        elif line.startswith("handoff_ports: unannotated "):
            unannotated = int(line.split()[-1])
        elif "not found" in line or (loading and re.match(r"(Warning|Error)\b|\[(WARNING|ERROR)", line)):
            problems.append(line.strip())
    if not any(line.startswith("handoff_ports: done ") for line in lines) and not problems:
        errors = [line.strip() for line in lines if re.match(r"Error\b|\[ERROR", line)]
        problems.append(errors[-1] if errors else "the session ended before its port report")
    found = {}
    if not problems:
        with open(ports) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                try:
                    found[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
                except (IndexError, ValueError):
                    problems.append(f"{ports}:{number} is not 'port direction max min'")
                    break
    return found, unannotated, problems


def session(kind, label, settings, command):
    """Runs one session in a folder of its own and returns parse_session's answer."""
    folder = os.path.join(os.path.abspath(args.work), label, kind)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    log = os.path.join(folder, "session.log")
    ports = os.path.join(folder, "ports.txt")
    # The standalone session has an empty home and working folder, and no
    # environment beyond PATH, so it can reach nothing that an integrator lacks.
    if kind == "standalone":
        home = os.path.join(folder, "home")
        os.makedirs(home)
        environment = {"PATH": os.environ.get("PATH", ""), "HOME": home}
        where = home
    else:
        environment = dict(os.environ)
        where = folder
    environment |= settings | {"HANDOFF_SESSION": kind, "HANDOFF_PORTS": ports}
    try:
        with open(log, "w") as handle:
            subprocess.run(shlex.split(command) + [SCRIPT], env=environment, cwd=where, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=args.timeout)
    except OSError as error:
        return {}, None, [f"{shlex.split(command)[0]} cannot be started ({error.strerror})"]
    except subprocess.TimeoutExpired:
        return {}, None, [f"no answer within {args.timeout} s, see {log}"]
    found, unannotated, problems = parse_session(log, ports)
    return found, unannotated, [f"{problem} (log {log})" for problem in problems[:1]] + problems[1:3]


def worst(found, direction, column):
    values = [entry[column - 1] for entry in found.values() if entry[0] == direction]
    return min(values) if values else math.inf


def same(one, other):
    return one == other or abs(one - other) <= TOLERANCE


table = []
for row in constraints:
    path = row["path"]
    level = path.split("/")[0]
    parts = row["view"].split("-")
    if len(parts) != 3 or parts[1] not in ("func", "shift") or parts[2] not in CORNERS:
        verdict.rule(f"sdc {path}", False, f"view {row['view']} names no mode and corner (sdc-MODE-CORNER)")
        continue
    _, mode, corner = parts
    if corner not in liberty:
        verdict.rule(f"sdc {path}", False, f"no Liberty list for {corner} (--liberty {corner}=LIST)")
        continue

    # Hand-off files of the level, and the top's view of the core
    needed = {"netlist": f"{level}/{level}.v", "spef": f"{level}/{level}.spef"}
    if level == "snn_array":
        needed["core Liberty"] = f"snn_core/snn_core_{CORNERS[corner]}.lib"
    absent = [f"{name} {relative}" for name, relative in needed.items() if relative not in by_path
              or not os.path.isfile(os.path.join(folder, relative))]
    if absent:
        verdict.rule(f"sdc {path}", False, f"the hand-off has no {', '.join(absent)}")
        continue
    handed = os.path.join(folder, path) if replaced.get(path) is None else replaced[path]
    if not os.path.isfile(handed):
        verdict.rule(f"sdc {path}", False, f"{handed} is missing")
        continue
    with open(handed, errors="replace") as handle:
        outside = "/opt/signoff" in handle.read()

    # Sign-off sources, unchanged since the hand-off
    odb = os.path.join(args.root, by_path[needed["spef"]]["source"])
    signoff_sdc = os.path.join(args.root, row["source"])
    stale = [f"{source} ({'missing' if not os.path.isfile(source) else 'changed'})"
             for source, digest in ((odb, by_path[needed["spef"]]["source_sha256"]),
                                    (signoff_sdc, row["source_sha256"]))
             if not os.path.isfile(source) or sha256(source) != digest]
    if stale:
        verdict.rule(f"sdc {path}", False, f"the reference cannot be loaded as at hand-off: {', '.join(stale)}")
        continue

    libs = liberty[corner] + ([os.path.join(folder, needed["core Liberty"])] if level == "snn_array" else [])
    common = {"HANDOFF_LIBS": " ".join(libs), "HANDOFF_SPEF": os.path.join(folder, needed["spef"]),
              "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner}
    label = os.path.splitext(os.path.basename(path))[0]
    print(f"check-handoff: timing {path}", flush=True)
    alone, alone_unannotated, alone_problems = session(
        "standalone", label, common | {"HANDOFF_SDC": handed, "HANDOFF_NETLIST": os.path.join(folder, needed["netlist"]),
                                       "HANDOFF_DESIGN": level}, args.sta)
    if outside:
        alone_problems.insert(0, "the SDC names /opt/signoff")
    verdict.rule(f"sdc {path} load", not alone_problems,
                 "; ".join(alone_problems) if alone_problems else f"loads alone, {len(alone)} ports")
    reference, reference_unannotated, reference_problems = session(
        "reference", label, common | {"HANDOFF_SDC": signoff_sdc, "HANDOFF_ODB": odb, "HANDOFF_ROOT": args.root},
        args.openroad)
    if reference_problems:
        verdict.rule(f"sdc {path} reference", False, "; ".join(reference_problems))
    if alone_problems or reference_problems:
        continue

    # Port slacks
    faults = []
    if set(alone) != set(reference):
        faults.append(f"ports differ: {', '.join(sorted(set(alone) ^ set(reference))[:5])}")
    if alone_unannotated != reference_unannotated:
        faults.append(f"{alone_unannotated} unannotated drivers alone, {reference_unannotated} in the reference")
    largest, where = 0.0, ""
    for port in sorted(set(alone) & set(reference)):
        if alone[port][0] != reference[port][0]:
            faults.append(f"{port} is {alone[port][0]} alone, {reference[port][0]} in the reference")
        for column, check in ((1, "setup"), (2, "hold")):
            one, other = alone[port][column], reference[port][column]
            if not same(one, other):
                faults.append(f"{port} {check} {one:.2f} ps alone, {other:.2f} ps in the reference")
            difference = 0.0 if one == other else abs(one - other)
            if difference > largest:
                largest, where = difference, f" at {port} {check}"
    detail = f"{len(alone)} ports, largest difference {largest:.3f} ps{where}"
    if faults:
        detail = (f"{len(faults)} differences over {TOLERANCE} ps, the largest {largest:.3f} ps{where}, first "
                  f"{'; '.join(faults[:5])}")
    verdict.rule(f"sdc {path} slacks", not faults, detail)
    table.append([path] + [f"{worst(alone, direction, column):.1f}/{worst(reference, direction, column):.1f}"
                           for direction, column, _ in CLASSES] + [f"{largest:.3f}"])

# Table of the worst port slacks, standalone/reference
if table:
    heading = ["sdc"] + [name for _, _, name in CLASSES] + ["largest diff"]
    widths = [max(len(line[column]) for line in [heading] + table) for column in range(len(heading))]
    print("check-handoff: worst port slacks in ps, standalone/reference")
    for line in [heading] + table:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))))

verdict.finish(f"{len(views)} sign-off views, {len(rows)} hand-off files and {len(table)} standalone SDC files "
               f"against {args.manifest}")
