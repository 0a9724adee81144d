#!/usr/bin/env python3
# SRAM timing views without power

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    text = stream.read()

# Cut every internal_power group, braces and all
kept = []
position = 0
removed = 0
for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 1
    index = match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    kept.append(text[position:match.start()])
    position = index
    removed += 1
kept.append(text[position:])
text = "".join(kept)

# Zero the leakage
text, leakage = re.subn(r"cell_leakage_power\s*:\s*[-0-9.eE+]+", "cell_leakage_power : 0", text)
if removed == 0 or leakage == 0:
    sys.exit("macro_power: no power groups found in " + source)

with open(target, "w") as stream:
    stream.write(text)
print("macro_power: %s without %d internal power groups and its leakage" % (target, removed))
