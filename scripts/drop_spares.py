#!/usr/bin/env python3
"""Netlist copy without spare cells"""
# The spare flops stand on the scan chains, so the copy holds each spare
# flop's output net at 0 where the next flop's scan input reads it. In
# functional mode scan_en is 0 and that input is not read.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find each spare instance and the net on a spare flop's QN
instance = re.compile(r"^\s*(\S+)\s+(spare_\S+)\s*\((.*?)\);\s*\n", re.S | re.M)
held = []
count = 0


def drop(match):
    global count
    count += 1
    if match.group(1).startswith("SDFH"):
        output = re.search(r"\.QN\(([^)]*)\)", match.group(3))
        if output and output.group(1).strip():
            held.append(output.group(1).strip())
    return ""


text = instance.sub(drop, text)
if count == 0:
    sys.exit(f"drop_spares: no spare cells in {source}")

# Hold the freed chain nets at 0
assigns = "".join(f" assign {net} = 1'b0;\n" for net in held)
end = text.rfind("endmodule")
if end < 0:
    sys.exit(f"drop_spares: no endmodule in {source}")
text = text[:end] + assigns + text[end:]
open(target, "w").write(text)
print(f"drop_spares: {count} spare cells taken out, {len(held)} chain nets held at 0")
