#!/usr/bin/env python3
"""Pin-by-pin port timing of two releases' views"""

import argparse
import re
import sys


def read_report(path):
    figures = {}
    with open(path) as report:
        header = report.readline().split()
        if header != ["port", "side", "slack_ps", "stated_ps"]:
            sys.exit(f"pin_timing: FAIL {path} is not a views check report")
        for line in report:
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("max", "min"):
                sys.exit(f"pin_timing: FAIL unread line in {path}: {line.strip()}")
            figures[(fields[0], fields[1])] = float(fields[3])
    return figures


def read_outputs(netlist):
    text = open(netlist).read()
    outputs = set()
    for high, low, name in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if high:
            outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            outputs.add(name)
    if not outputs:
        sys.exit(f"pin_timing: FAIL no outputs in {netlist}")
    return outputs


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the views' netlist, for the output ports")
parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
parser.add_argument("--tolerance", type=float, default=10.0)
parser.add_argument("report", help="liberty_CORNER.rpt of the release")
parser.add_argument("reference", help="liberty_CORNER.rpt of the reference release")
args = parser.parse_args()

ours = read_report(args.report)
theirs = read_report(args.reference)
outputs = read_outputs(args.netlist)

# Sort each pin's change into its figure
changes = {"input setup": [], "input hold": [], "clock to output": []}
for key, value in ours.items():
    if key not in theirs:
        continue
    port, side = key
    change = value - theirs[key]
    if port in outputs:
        if side == ("min" if args.corner == "FF" else "max"):
            changes["clock to output"].append((change, port))
    else:
        changes["input setup" if side == "max" else "input hold"].append((change, port))

# Count the pins past the tolerance, the way the group bound reads
for figure, values in changes.items():
    if not values:
        sys.exit(f"pin_timing: FAIL no {figure} pins in common")
    earlier = figure == "clock to output" and args.corner == "FF"
    past = [change for change, port in values if (change < -args.tolerance if earlier else change > args.tolerance)]
    worst = min(values) if earlier else max(values)
    print(f"pin_timing: {args.corner} {figure}: {len(past)} of {len(values)} pins "
          f"{'below' if earlier else 'above'} the reference's by more than {args.tolerance:g} ps, worst {worst[1]} {worst[0]:+.1f} ps")
