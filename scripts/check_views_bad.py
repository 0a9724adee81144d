#!/usr/bin/env python3
"""Bad inputs for the hand-off views check."""

import re
import sys


def bad_lef(source, target, pin="ld_data[7]", shift=25.0):
    """Drop one signal pin and move the first VDD shape off its bump."""
    with open(source) as lef:
        lines = lef.readlines()
    kept = []
    skipping = False
    moved = False
    in_vdd = False
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            skipping = True
        if not skipping:
            if words[:2] == ["PIN", "VDD"]:
                in_vdd = True
            elif words[:2] == ["END", "VDD"]:
                in_vdd = False
            elif in_vdd and not moved and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                line = re.sub(r"RECT.*", f"RECT  {x0 + shift:g} {y0:g} {x1 + shift:g} {y1:g} ;", line)
                print(f"views: moved the VDD shape at x {x0:g} to x {x0 + shift:g}")
                moved = True
            kept.append(line)
        if words[:2] == ["END", pin]:
            skipping = False
    if len(kept) == len(lines) or not moved:
        sys.exit(f"views: {source} has no pin {pin} or no VDD shape")
    with open(target, "w") as lef:
        lef.writelines(kept)
    print(f"views: wrote {target} without pin {pin}")


def bad_chains(source, target, chain="5", position=10):
    """Swap two neighbouring flops of one chain."""
    with open(source) as order:
        lines = order.readlines()
    index = {}
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and not line.startswith("#"):
            index[(words[0], int(words[1]))] = number
    first = index[(chain, position)]
    second = index[(chain, position + 1)]
    names = (lines[first].split()[2], lines[second].split()[2])
    lines[first] = f"{chain} {position} {names[1]}\n"
    lines[second] = f"{chain} {position + 1} {names[0]}\n"
    with open(target, "w") as order:
        order.writelines(lines)
    print(f"views: wrote {target} with positions {position} and {position + 1} of chain {chain} swapped")


def bad_sdc(source, target, port="cmd_data[0]", wrong="cmd_dta[0]"):
    """Misspell one port in the first line that names it."""
    with open(source) as sdc:
        text = sdc.read()
    named = "[get_ports {%s}]" % port
    if named not in text:
        sys.exit(f"views: {source} does not name {port}")
    with open(target, "w") as sdc:
        sdc.write(text.replace(named, "[get_ports {%s}]" % wrong, 1))
    print(f"views: wrote {target} with {port} misspelled once as {wrong}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "lef":
        bad_lef(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "chains":
        bad_chains(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "sdc":
        bad_sdc(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: check_views_bad.py lef|chains|sdc SOURCE TARGET")


if __name__ == "__main__":
    main()
