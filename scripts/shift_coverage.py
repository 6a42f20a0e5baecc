#!/usr/bin/env python3
"""Counts the scan-input endpoints that sign-off timed in shift mode, split into flops behind a clock gate and
flops on the ungated tree."""
import argparse
import math
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flops", help="flop and gate list from scripts/gated_flops.tcl")
parser.add_argument("timing", help="sign-off's timing folder of the shift mode (CORNER/sta.tsv below it)")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
arguments = parser.parse_args()

gates = {}
for line in open(arguments.flops):
    name, gate = line.rstrip("\n").split("\t")
    gates[name.replace("\\", "")] = gate
if not gates:
    sys.exit("no flops listed")

status = 0
for corner in arguments.corners:
    path = pathlib.Path(arguments.timing) / corner / "sta.tsv"
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] not in ("setup", "hold") or not fields[5].endswith("/SI"):
            continue
        flop = fields[5][:-3]
        if flop not in gates:
            continue
        value = float(fields[4])
        kind = "gated" if gates[flop] != "-" else "ungated"
        slacks.setdefault((fields[2], kind), {})[flop] = value
    for check in ("setup", "hold"):
        for kind in ("gated", "ungated"):
            expected = sum(1 for gate in gates.values() if (gate != "-") == (kind == "gated"))
            values = slacks.get((check, kind), {})
            timed = [value for value in values.values() if math.isfinite(value) and abs(value) < 1e9]
            worst = min(timed) * 1000 if timed else float("nan")
            failing = sum(1 for value in timed if value < 0)
            print(f"{corner} {check} {kind}: {len(timed)} of {expected} SI pins timed, worst {worst:.1f} ps, "
                  f"{failing} negative")
            if len(timed) != expected:
                status = 1
sys.exit(status)
