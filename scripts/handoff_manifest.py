#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Hand-off views of both levels and their manifest
# ============================================================================

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["path", "view", "bytes", "sha256", "source", "source_sha256", "stage", "stage_hash", "commit"]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="hand-off folder, replaced as a whole")
parser.add_argument("--logs", required=True, help="folder of the extraction logs")
parser.add_argument("--core-results", required=True)
parser.add_argument("--core-stamps", required=True)
parser.add_argument("--abstract", required=True, help="folder of the core's LEF and Liberty views")
parser.add_argument("--top-results", required=True)
parser.add_argument("--top-stamps", required=True)
parser.add_argument("--rcx-rules", required=True, help="OpenRCX rules of the final stage")
parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=LIST",
                    help="file listing a corner's Liberty (ss, tt, ff), SRAMs included")
parser.add_argument("--levels", nargs="+", default=["snn_core", "snn_array"], choices=["snn_core", "snn_array"])
parser.add_argument("--openroad", default="openroad -no_init -no_splash -threads 2 -exit")
args = parser.parse_args()


# The views are made in a staging folder, which replaces the hand-off only
# once every view exists.
staging = os.path.normpath(args.out) + ".new"


def fail(message):
    print(f"handoff: {message}")
    print(f"handoff: FAIL, {args.out} was left as it was")
    shutil.rmtree(staging, ignore_errors=True)
    sys.exit(1)


def shown(path):
    """Repository-relative form of a path, absolute when outside it."""
    absolute = os.path.abspath(path)
    relative = os.path.relpath(absolute, ROOT)
    return absolute if relative.startswith("..") else relative


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


# ----------------------------------------------------------------------------
# Views and their sources
# ----------------------------------------------------------------------------
def core(name):
    return os.path.join(args.core_results, name)


def abstract(name):
    return os.path.join(args.abstract, name)


def top(name):
    return os.path.join(args.top_results, name)


def sdc(name):
    return os.path.join(ROOT, "constraints", name)


# Hand-off corners, as sign-off names them, and the role in the name of the
# core's Liberty
CORNERS = {"ss": "slow", "tt": "typical", "ff": "fast"}
MODES = ["func", "shift"]
HELPER = "/opt/signoff/sdc.tcl"


def constraints(level, stage):
    """One standalone SDC for each mode and corner, written from the sign-off SDC."""
    return [(f"{level}/{level}_{mode}_{corner}.sdc", f"sdc-{mode}-{corner}", sdc(f"{level}_{mode}.sdc"), stage)
            for mode in MODES for corner in CORNERS]


STAGES = {
    "core/final": (args.core_stamps, "final"),
    "core/gds":   (args.core_stamps, "gds"),
    "abstract":   (args.abstract, "abstract"),
    "top/final":  (args.top_stamps, "final"),
    "top/gds":    (args.top_stamps, "gds"),
}

# path, view, source, stage. A SPEF is extracted, an SDC written from the
# routed database, every other view copied. A level's SPEF comes before its
# SDC files, which are timed with it.
VIEWS = [
    ("snn_core/snn_core.gds",         "gds",           core("6_final.gds"),              "core/gds"),
    ("snn_core/snn_core.lef",         "lef",           abstract("snn_core.lef"),         "abstract"),
    ("snn_core/snn_core_slow.lib",    "lib-ss",        abstract("snn_core_slow.lib"),    "abstract"),
    ("snn_core/snn_core_typical.lib", "lib-tt",        abstract("snn_core_typical.lib"), "abstract"),
    ("snn_core/snn_core_fast.lib",    "lib-ff",        abstract("snn_core_fast.lib"),    "abstract"),
    ("snn_core/snn_core.v",           "netlist",       core("6_final.v"),                "core/final"),
    ("snn_core/snn_core.spef",        "spef-ss/tt/ff", core("6_final.odb"),              "core/final"),
    *constraints("snn_core", "core/final"),
    ("snn_array/snn_array.gds",       "gds",           top("6_final.gds"),               "top/gds"),
    ("snn_array/snn_array.v",         "netlist",       top("6_final.v"),                 "top/final"),
    ("snn_array/snn_array.spef",      "spef-ss/tt/ff", top("6_final.odb"),               "top/final"),
    *constraints("snn_array", "top/final"),
]
VIEWS = [view for view in VIEWS if view[0].split("/")[0] in args.levels]

# ----------------------------------------------------------------------------
# Sources and stages
# ----------------------------------------------------------------------------
# Every problem is listed before anything is written.
problems = []

stage_hashes = {}
for label in sorted({stage for _, _, _, stage in VIEWS if stage}):
    folder, name = STAGES[label]
    hash_file = os.path.join(folder, f"{name}.hash")
    done_file = os.path.join(folder, f"{name}.done")
    if not os.path.isfile(hash_file) or not os.path.isfile(done_file):
        problems.append(f"stage {label} has not finished ({shown(done_file)} or its hash is missing)")
        continue
    if os.path.getmtime(hash_file) > os.path.getmtime(done_file):
        problems.append(f"stage {label} is out of date ({shown(hash_file)} is newer than its .done)")
        continue
    with open(hash_file) as handle:
        words = handle.read().split()
    if not words or len(words[0]) != 64:
        problems.append(f"stage {label}: {shown(hash_file)} holds no sha256")
        continue
    stage_hashes[label] = words[0]

for path, _, source, _ in VIEWS:
    if not os.path.isfile(source):
        problems.append(f"{path}: its source {shown(source)} does not exist")

# The abstract can come from a placed core or a stand-in, which must never
# be handed off.
origin_file = abstract("source.txt")
if os.path.isfile(origin_file):
    with open(origin_file) as handle:
        origin = handle.read().strip()
    if origin != "6_final":
        problems.append(f"the core abstract was made from {origin}, not 6_final ({shown(origin_file)})")
else:
    problems.append(f"the core abstract has no {shown(origin_file)}")

if not os.path.isfile(args.rcx_rules):
    problems.append(f"the extraction rules {args.rcx_rules} do not exist")

if not os.path.isfile(HELPER):
    problems.append(f"the sign-off SDC helper {HELPER} does not exist")

# Liberty of each corner, as the sign-off timing sessions read it
liberty = {}
for entry in args.liberty:
    corner, _, listing = entry.partition("=")
    if corner not in CORNERS or not listing:
        problems.append(f"--liberty {entry} is not CORNER=LIST with a corner of {', '.join(CORNERS)}")
        continue
    try:
        with open(listing) as handle:
            liberty[corner] = handle.read().split()
    except OSError as error:
        problems.append(f"the {corner} Liberty list {shown(listing)} cannot be read ({error.strerror})")
        continue
    missing = [path for path in liberty[corner] if not os.path.isfile(path)]
    if not liberty[corner] or missing:
        problems.append(f"the {corner} Liberty list {shown(listing)} is empty or names missing files "
                        f"({', '.join(missing[:3])})")
for corner in CORNERS:
    if corner not in liberty and not any(arg.startswith(f"{corner}=") for arg in args.liberty):
        problems.append(f"no Liberty list for {corner} (--liberty {corner}=LIST)")

for problem in problems:
    print(f"handoff: {problem}")
if problems:
    fail(f"{len(problems)} problems")

# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------
try:
    head = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "-C", ROOT, "status", "--porcelain"], capture_output=True, text=True,
                            check=True)
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"the commit cannot be read ({error})")
commit = head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")

# ----------------------------------------------------------------------------
# Copies and extraction
# ----------------------------------------------------------------------------
source_sums = {source: sha256(source) for _, _, source, _ in VIEWS}
rules_sum = sha256(args.rcx_rules)
helper_sum = sha256(HELPER)

shutil.rmtree(staging, ignore_errors=True)
os.makedirs(args.logs, exist_ok=True)


def session(script, environment, log):
    """Exit status and log lines of an OpenROAD session run in the log folder."""
    command = shlex.split(args.openroad) + [os.path.join(ROOT, script)]
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, env=environment, cwd=args.logs, stdout=handle,
                                  stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"openroad cannot be started ({error})")
    with open(log, errors="replace") as handle:
        return code, handle.read().splitlines()


def extract(odb, spef):
    level = os.path.basename(os.path.dirname(spef))
    log = os.path.join(args.logs, f"{level}_spef.log")
    print(f"handoff: extracting {shown(odb)}, log {shown(log)}")
    environment = dict(os.environ, HANDOFF_ODB=os.path.abspath(odb),
                       HANDOFF_RCX_RULES=os.path.abspath(args.rcx_rules), HANDOFF_SPEF=os.path.abspath(spef))
    # The session runs in the log folder, where the extractor may leave files
    # of its own.
    code, lines = session("flow/scripts/handoff_spef.tcl", environment, log)
    errors = [line.strip() for line in lines if "[ERROR" in line]
    if code != 0 or errors:
        detail = f"status {code}" + (f", {errors[0]}" if errors else "")
        fail(f"extraction of {shown(odb)} failed ({detail}), see {shown(log)}")
    nets = 0
    if os.path.isfile(spef):
        with open(spef, errors="replace") as handle:
            nets = sum(1 for line in handle if line.startswith("*D_NET"))
    if nets == 0:
        fail(f"extraction of {shown(odb)} wrote no net to {shown(spef)}")


def constrain(path, view, source):
    level = path.split("/")[0]
    _, mode, corner = view.split("-")
    odb = core("6_final.odb") if level == "snn_core" else top("6_final.odb")
    spef = os.path.abspath(os.path.join(staging, level, f"{level}.spef"))
    libs = [os.path.abspath(lib) for lib in liberty[corner]]
    if level == "snn_array":
        libs.append(os.path.abspath(abstract(f"snn_core_{CORNERS[corner]}.lib")))
    log = os.path.join(args.logs, f"{os.path.splitext(os.path.basename(path))[0]}.log")
    print(f"handoff: writing {path} from {shown(source)}, log {shown(log)}")
    environment = dict(os.environ, HANDOFF_ROOT=ROOT, HANDOFF_ODB=os.path.abspath(odb), HANDOFF_LIBS=" ".join(libs),
                       HANDOFF_SPEF=spef, HANDOFF_SIGNOFF_SDC=os.path.relpath(source, ROOT),
                       HANDOFF_OUT=os.path.abspath(os.path.join(staging, path)), HANDOFF_LEVEL=level, HANDOFF_MODE=mode,
                       HANDOFF_CORNER=corner)
    code, lines = session("flow/scripts/handoff_sdc.tcl", environment, log)
    failures = [line for line in lines if re.match(r"handoff_sdc: FAIL|Error\b", line) or "[ERROR" in line]
    if code != 0 or failures or f"handoff_sdc: done {level} {mode} {corner.upper()}" not in " ".join(lines):
        detail = f"status {code}" + (f", {failures[0]}" if failures else "")
        fail(f"{path} was not written ({detail}), see {shown(log)}")
    for line in lines:
        if line.startswith(f"handoff_sdc: {level} {mode} "):
            print(f"handoff: {path} {' '.join(line.split()[4:])}")


for path, view, source, _ in VIEWS:
    target = os.path.join(staging, path)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if view.startswith("spef"):
        extract(source, target)
    elif view.startswith("sdc"):
        constrain(path, view, source)
    else:
        shutil.copyfile(source, target)

# A stage that reruns meanwhile would leave a hand-off of mixed sources.
changed = [shown(source) for source, digest in source_sums.items() if sha256(source) != digest]
if changed:
    fail(f"sources changed while the hand-off was made: {', '.join(changed)}")

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
rows = [COLUMNS]
for path, view, source, stage in VIEWS:
    target = os.path.join(staging, path)
    rows.append([path, view, str(os.path.getsize(target)), sha256(target), shown(source), source_sums[source],
                 stage or "-", stage_hashes.get(stage, "-"), commit])
for row in rows:
    if any(not cell or any(space in cell for space in " \t") for cell in row):
        fail(f"a manifest field is empty or holds a space: {row}")

widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS))]
right = {COLUMNS.index("bytes")}
table = []
for row in rows:
    cells = [cell.rjust(width) if column in right else cell.ljust(width)
             for column, (cell, width) in enumerate(zip(row, widths))]
    table.append("  ".join(cells).rstrip())

header = f"""\
# ============================================================================
# MANIFEST.txt
# snn_core and snn_array hand-off views
# ============================================================================
# Written by scripts/handoff_manifest.py. A path is under this folder, and a
# source is under the repository unless it is absolute.
# Levels handed off: {", ".join(args.levels)}.
#
# The ASAP7 platform has one OpenRCX rules file with a single model, so a
# level has one SPEF, and it serves SS, TT and FF alike. It was extracted
# from the final database named as its source, in a session that did not
# write it back, with rcx_patterns.rules of sha256
# {rules_sum}.
#
# The sign-off SDC files count port delays from the mean clock arrival at
# the registers, through a helper of the sign-off command that is not part
# of the hand-off. Each LEVEL_MODE_CORNER.sdc here was written from one of
# them by flow/scripts/handoff_sdc.tcl, in a session loaded as sign-off
# loads it: the corner's Liberty (the top's with the core's own), the final
# database and the SPEF above, with the clock tree marked as built. The
# helper's call is replaced by the words that it returned there, -clock and
# the -reference_pin of the register nearest the mean arrival at that
# corner, and its source line by set_propagated_clock. Each file therefore
# loads on its own and times the ports as sign-off does at its corner.
# There is one file for every corner even where the pins agree. The helper
# had sha256
# {helper_sum}.
#
# The stage is the flow stage whose stamp made the source, and stage_hash
# the content of its hash file. The commit is the checkout at hand-off, with
# -dirty when the tree had changes.
"""

with open(os.path.join(staging, "MANIFEST.txt"), "w") as handle:
    handle.write(header + "\n" + "\n".join(table) + "\n")

shutil.rmtree(args.out, ignore_errors=True)
os.rename(staging, args.out)
print(f"handoff: {len(VIEWS)} views and MANIFEST.txt in {shown(args.out)}")
