#!/usr/bin/env python3
"""Counts the scan pins that sign-off timed in shift mode: the scan inputs of flops behind a clock gate and of flops
on the ungated tree, and the scan-enable pins of the flops and of the clock gates."""
import argparse
import math
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flops", help="flop and gate list from scripts/gated_flops.tcl")
parser.add_argument("timing", help="sign-off's timing folder of the shift mode (CORNER/sta.tsv below it)")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
arguments = parser.parse_args()

# pin kind of each expected endpoint
kinds = {}
for line in open(arguments.flops):
    name, gate = line.rstrip("\n").split("\t")
    name = name.replace("\\", "")
    if gate == "+":
        kinds[name + "/SE"] = "clock-gate SE"
        continue
    kind = "gated" if gate != "-" else "ungated"
    kinds[name + "/SI"] = kind + " SI"
    kinds[name + "/SE"] = kind + " SE"
if not kinds:
    sys.exit("no flops listed")
order = ["gated SI", "ungated SI", "gated SE", "ungated SE", "clock-gate SE"]

status = 0
for corner in arguments.corners:
    path = pathlib.Path(arguments.timing) / corner / "sta.tsv"
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] not in ("setup", "hold"):
            continue
        kind = kinds.get(fields[5])
        if kind is None:
            continue
        slacks.setdefault((fields[2], kind), {})[fields[5]] = float(fields[4])
    for check in ("setup", "hold"):
        for kind in order:
            expected = sum(1 for value in kinds.values() if value == kind)
            if not expected:
                continue
            values = slacks.get((check, kind), {})
            timed = [value for value in values.values() if math.isfinite(value) and abs(value) < 1e9]
            worst = min(timed) * 1000 if timed else float("nan")
            failing = sum(1 for value in timed if value < 0)
            print(f"{corner} {check} {kind}: {len(timed)} of {expected} pins timed, worst {worst:.1f} ps, "
                  f"{failing} negative")
            if len(timed) != expected:
                status = 1
sys.exit(status)
