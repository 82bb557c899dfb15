#!/usr/bin/env python3
"""Content stamps for the flow stages.

make compares dates, and every file of a fresh checkout is new, so the flow
would redo every stage. Before a run, 'prune' keeps the results of each stage
whose inputs hash as they did when it was built and makes them newer than any
input, and removes the results of the first changed stage and all later ones.
After a run, 'record' stamps the stages whose results exist.
"""
import glob
import hashlib
import os
import sys
import time

STAGES = [
    ("synth", ["rtl/*.sv", "constraints/*.sdc", "constraints/grade.tcl",
               "flow/config.mk", "flow/dont_use.mk"], "1_"),
    ("floorplan", ["flow/pins.tcl", "flow/floorplan.tcl", "flow/pdn.tcl",
                   "flow/scan_swap.tcl"], "2_"),
    ("place", ["flow/global_place_done.tcl", "flow/clock_gate_clone.tcl",
               "flow/scan_stitch.tcl", "flow/detail_place.tcl",
               "flow/padding.tcl"], "3_"),
    ("cts", ["flow/clock_prepare.tcl", "flow/clock_sides.tcl", "flow/clock.tcl",
             "flow/clock_split.tcl"], "4_"),
    ("route", ["flow/route_prepare.tcl", "flow/global_route.tcl", "flow/repair_hold.tcl",
               "flow/eco.tcl", "flow/eco_apply.tcl", "flow/eco_extract.tcl", "flow/eco_clock.tcl",
               "flow/port_skew.tcl",
               "flow/extract.tcl"], "5_"),
    ("final", ["flow/layer_rc.tcl"], "6_"),
]


def stage_hashes(root, verilog):
    chain = hashlib.sha256()
    for tool in ("FLOW_HOME", "PLATFORM_DIR"):
        chain.update(os.environ.get(tool, "").encode())
    hashes = []
    for name, patterns, _ in STAGES:
        files = []
        for pattern in patterns:
            files += sorted(glob.glob(os.path.join(root, pattern)))
        if name == "synth" and verilog:
            files = [f for f in files if not f.endswith(".sv")] + sorted(verilog)
        for path in files:
            chain.update(path.encode())
            with open(path, "rb") as handle:
                chain.update(handle.read())
        hashes.append((name, chain.hexdigest()))
    return hashes


def results_of(results, prefix):
    """A stage's results, in the order in which the flow writes them."""
    found = sorted(glob.glob(os.path.join(results, prefix + "*")))
    # results that synthesis and global routing write without a stage prefix:
    # synthesis writes the clock period first
    if prefix == "1_":
        found = sorted(glob.glob(os.path.join(results, "clock_period.txt"))) + \
            sorted(glob.glob(os.path.join(results, "mem.json"))) + found
    if prefix == "5_":
        found += glob.glob(os.path.join(results, "route.guide"))
    return found


def main():
    mode, root, work = sys.argv[1:4]
    verilog = sys.argv[4].split() if len(sys.argv) > 4 else []
    results = os.path.join(work, "results", "asap7", "tagmatch", "base")
    stamps = os.path.join(work, "stamps")
    os.makedirs(stamps, exist_ok=True)
    changed = False
    # kept results must be newer than every input, also in a checkout made
    # moments ago
    newest = 0.0
    for folder in ("rtl", "constraints", "flow"):
        for path in glob.glob(os.path.join(root, folder, "**"), recursive=True):
            if os.path.isfile(path):
                newest = max(newest, os.path.getmtime(path))
    now = max(time.time(), newest + 11)
    for index, ((name, digest), (_, _, prefix)) in enumerate(zip(stage_hashes(root, verilog), STAGES)):
        stamp = os.path.join(stamps, name)
        old = open(stamp).read().strip() if os.path.exists(stamp) else None
        files = results_of(results, prefix)
        if mode == "record":
            if files and old is None:
                with open(stamp, "w") as handle:
                    handle.write(digest + "\n")
            continue
        if not changed and old == digest and files:
            for offset, path in enumerate(files):
                stamp_time = now - 10 + index + offset * 1e-3
                os.utime(path, (stamp_time, stamp_time))
            continue
        if not changed and files:
            print(f"stamps: {name} inputs changed, its results and later ones are removed")
        changed = True
        for path in files:
            os.remove(path)
        if os.path.exists(stamp):
            os.remove(stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
