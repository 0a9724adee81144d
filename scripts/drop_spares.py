#!/usr/bin/env python3
"""Netlist copy without spare cells"""
# Usage: drop_spares.py SOURCE TARGET [--fix LIST] [--rename OLD=NEW ...]
# The spare flops stand on the scan chains, so the copy holds each spare
# flop's output net at 0 where the next flop's scan input reads it. In
# functional mode scan_en is 0 and that input is not read.
# With a metal-only fix's list, the spares that it names are used logic and
# stay; --rename gives a used spare flop the name of the register that it
# implements, so that a check that pairs registers by name can pair it.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--fix", help="list of a metal-only fix: INSTANCE PIN NET a line")
parser.add_argument("--rename", action="append", default=[], help="OLD=NEW instance name")
args = parser.parse_args()

text = open(args.source).read()

used = set()
if args.fix:
    for line in open(args.fix):
        words = line.split()
        if len(words) == 3 and not words[0].startswith("#") and words[0].startswith("spare_"):
            used.add(words[0])
    if not used:
        sys.exit(f"drop_spares: {args.fix} names no spare")

# Find each spare instance and the net on a spare flop's QN
instance = re.compile(r"^\s*(\S+)\s+(spare_\S+)\s*\((.*?)\);\s*\n", re.S | re.M)
held = []
count = 0
kept = set()


def drop(match):
    global count
    if match.group(2) in used:
        kept.add(match.group(2))
        return match.group(0)
    count += 1
    if match.group(1).startswith("SDFH"):
        output = re.search(r"\.QN\(([^)]*)\)", match.group(3))
        if output and output.group(1).strip():
            held.append(output.group(1).strip())
    return ""


text = instance.sub(drop, text)
if count == 0:
    sys.exit(f"drop_spares: no spare cells in {args.source}")
if kept != used:
    sys.exit(f"drop_spares: used spares not in {args.source}: {sorted(used - kept)}")

# Name the used flops as the registers that they implement
for pair in args.rename:
    old, new = pair.split("=", 1)
    if old not in kept:
        sys.exit(f"drop_spares: {old} is not a used spare")
    pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
    text, n = pattern.subn(lambda m: m.group(1) + "\\" + new + " " + m.group(2), text)
    if n != 1:
        sys.exit(f"drop_spares: {old} found {n} times")

# Hold the freed chain nets at 0
assigns = "".join(f" assign {net} = 1'b0;\n" for net in held)
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"drop_spares: no endmodule in {args.source}")
text = text[:end] + assigns + text[end:]
open(args.target, "w").write(text)
print(f"drop_spares: {count} spare cells taken out, {len(held)} chain nets held at 0, "
      f"{len(kept)} used spares kept, {len(args.rename)} renamed")
