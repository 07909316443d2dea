#!/usr/bin/env python3
# ============================================================================
# spine_latency.py
# Spine latency of every core site, from the top bench
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess

from verdict import Verdict

CORES = 8
PROBE = "tb/spine_latency_tb.sv"
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/own_checks/spine_latency")
parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                    help="build with COPY in place of one RTL file")
parser.add_argument("--limit", type=int, default=5, help="most cycles from S0 to a core's input register")
parser.add_argument("--port", type=int, default=5,
                    help="cycles from evt_in to a core's input register for a packet that waits nowhere")
parser.add_argument("--stream", type=int, default=1000,
                    help="fewest packets at each site that wait nowhere between evt_in and the core")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for each run")
args = parser.parse_args()

verdict = Verdict("check-spine-latency")
os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
if not args.out.startswith("build/"):
    verdict.stop(f"output folder {args.out} is not under build/")
if shutil.which("verilator") is None:
    verdict.stop("no verilator on the path")
try:
    with open(args.design) as handle:
        design = json.load(handle)
    rtl = list(design["files"])
    bench = design["bench"]
except (OSError, KeyError, json.JSONDecodeError) as error:
    verdict.stop(f"cannot read the RTL and bench of {args.design} ({error})")

for pair in args.replace:
    original, _, copy = pair.partition("=")
    if original not in rtl or not os.path.isfile(copy):
        verdict.stop(f"--replace {pair}: {original} is no RTL file of {args.design} or {copy} does not exist")
    rtl[rtl.index(original)] = copy
    print(f"spine_latency: {copy} stands in for {original}")

shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The bench is built as sign-off builds it, with the probe as the top module
# and the RTL assertions switched on.
build = ["verilator", "--timing", "--timescale", "1ns/1ps", "--assert", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
         "--x-initial", "unique", "--x-assign", "unique", "--cc", "--main", "--exe", "--build",
         "-j", str(args.jobs), "--Mdir", f"{args.out}/obj", "--top-module", "spine_latency_tb", "-o", "sim",
         *rtl, *MODELS, *bench["files"], PROBE]
with open(f"{args.out}/build.log", "w") as log:
    try:
        built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        built = "timeout"
if built != 0:
    verdict.stop(f"the bench did not build ({built}), see {args.out}/build.log")

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run keeps going past a failed assertion, so that a late packet still
# reaches the probe and is counted at its site.
runs = [plusargs.split() for plusargs in bench["plusargs"]]


def run(plusargs):
    name = re.sub(r"\W+", "_", " ".join(plusargs)).strip("_")
    log_path = f"{args.out}/{name}.log"
    command = [f"{args.out}/obj/sim", "+verilator+seed+1", "+verilator+error+limit+1000", *plusargs]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log_path) as log:
        return " ".join(plusargs), status, log.read(), log_path


with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    results = list(pool.map(run, runs))

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# The probe prints each new value at a site as it sees it, and a summary
# line per site at the end of a run that finishes.
summary = re.compile(r"^SPINE core (\d+) packets (\d+) clean (\d+) from_s0 (-?\d+) (-?\d+) "
                     r"from_issue (-?\d+) (-?\d+) stray (\d+) in_flight (\d+) "
                     r"from_port (-?\d+) (-?\d+) port_least (-?\d+) wrong (\d+)$", re.MULTILINE)
inputs = re.compile(r"^SPINE input transfers (\d+) loads (\d+) unmatched (\d+) late (\d+) waiting (\d+) "
                    r"deepest (\d+)$", re.MULTILINE)
note = re.compile(r"^SPINE NOTE core (\d+): (\d+) cycles from (S0|issue|evt_in) ", re.MULTILINE)
fault = re.compile(r"^(%Error.*|.*Assertion failed.*|BENCH FAIL.*)$", re.MULTILINE)

sites = {core: {"packets": 0, "clean": 0, "stray": 0, "in_flight": 0, "wrong": 0,
                "least": None, "S0": set(), "issue": set(), "evt_in": set()} for core in range(CORES)}
transfers = unmatched = late = waiting = deepest = 0
broken = []
for name, status, text, log_path in results:
    lines = summary.findall(text)
    counts = inputs.findall(text)
    faults = fault.findall(text)
    if status != 0 or faults or "BENCH PASS" not in text or len(lines) != CORES or len(counts) != 1:
        reason = faults[0] if faults else f"exit {status}, {len(lines)} site lines"
        broken.append(f"{name} ({reason}, log {log_path})")
    for core, cycles, start in note.findall(text):
        sites[int(core)][start].add(int(cycles))
    for fields in counts:
        transfers += int(fields[0])
        unmatched += int(fields[2])
        late += int(fields[3])
        waiting += int(fields[4])
        deepest = max(deepest, int(fields[5]))
    for fields in lines:
        core, packets, clean, _, _, _, _, stray, flight, _, _, least, wrong = map(int, fields)
        site = sites[core]
        site["packets"] += packets
        site["clean"] += clean
        site["stray"] += stray
        site["in_flight"] += flight
        site["wrong"] += wrong
        if packets:
            site["least"] = least if site["least"] is None else min(site["least"], least)


def per_site(key):
    return ", ".join(f"u_core_{core} {'/'.join(map(str, sorted(site[key]))) or 'none'}"
                     for core, site in sites.items())


def single_value(key):
    values = set().union(*(site[key] for site in sites.values()))
    return all(site[key] for site in sites.values()) and len(values) == 1, sorted(values)


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict.rule("bench", not broken, f"{len(results) - len(broken)} of {len(results)} runs passed "
             + "; ".join(broken[:3]))
verdict.rule("stray", all(site["stray"] == 0 for site in sites.values()) and unmatched == 0,
             "core input valid without an issued packet: "
             + ", ".join(f"u_core_{core} {site['stray']}" for core, site in sites.items())
             + f"; S0 loads without a packet taken on evt_in: {unmatched}")
verdict.rule("packets", all(site["wrong"] == 0 and site["in_flight"] == 0 for site in sites.values())
             and waiting == 0,
             "packets at a core that differ from the one taken on evt_in, or are missing in its order: "
             + ", ".join(f"u_core_{core} {site['wrong']}" for core, site in sites.items())
             + "; left in flight: " + ", ".join(f"u_core_{core} {site['in_flight']}" for core, site in sites.items())
             + f"; left waiting for S0: {waiting}, of {transfers} taken")
verdict.rule("skid", deepest <= 1, f"most packets taken on evt_in and waiting for S0 after an edge: {deepest} "
             "(at most 1, the skid entry)")

equal, measured = single_value("S0")
verdict.rule("spine latency", equal and max(measured) <= args.limit,
             f"cycles from S0 to the core's input register, packets that waited nowhere: {per_site('S0')} "
             f"(at most {args.limit}, equal at all sites)")
equal, _ = single_value("issue")
verdict.rule("spine stages", equal, f"cycles from issue to the core's input register, every packet: "
             f"{per_site('issue')} (equal at all sites)")

# S0 takes a packet at its own transfer edge at the soonest, and takes the
# waiting one at every edge where it is open. A packet that waits nowhere
# therefore has the same count from evt_in as from S0, and no packet
# arrives sooner.
equal, port_measured = single_value("evt_in")
least = min((site["least"] for site in sites.values() if site["least"] is not None), default=None)
verdict.rule("port latency", equal and port_measured == [args.port] and least is not None and least >= args.port
             and late == 0,
             f"cycles from the evt_in transfer to the core's input register, packets that waited nowhere: "
             f"{per_site('evt_in')} (exactly {args.port}, equal at all sites); fewest for any packet "
             f"{least} (at least {args.port}); edges where a packet waited while S0 was open: {late}")
verdict.rule("stream", all(site["clean"] >= args.stream for site in sites.values()),
             "packets that waited nowhere between evt_in and the core: "
             + ", ".join(f"u_core_{core} {site['clean']}" for core, site in sites.items())
             + f" (at least {args.stream} at each site)")

packets = sum(site["packets"] for site in sites.values())
clean = sum(site["clean"] for site in sites.values())
verdict.finish(f"{'/'.join(map(str, measured)) or 'no'} cycles from S0 and "
               f"{'/'.join(map(str, port_measured)) or 'no'} from evt_in to every core's input register "
               f"(at most {args.limit} and exactly {args.port}, equal at all eight sites), {clean} of {packets} "
               f"deliveries without any wait over {len(results)} runs")
