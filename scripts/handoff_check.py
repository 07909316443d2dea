#!/usr/bin/env python3
# ============================================================================
# handoff_check.py
# Sign-off views against the hand-off manifest
# ============================================================================

import argparse
import hashlib
import os
import re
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

verdict.finish(f"{len(views)} sign-off views and {len(rows)} hand-off files against {args.manifest}")
