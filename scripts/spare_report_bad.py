#!/usr/bin/env python3
"""Bad copies of a layout for the spare cell report."""

import re
import sys

SITE = 54
TIE_NET = re.compile(r"^\s*- (spare_c\d\d_low) ")
GATE_PIN = re.compile(r"\( (spare_c\d\d_(?!flop)[a-z0-9]+_\d+) (\w+) \)")
SPARE_GATE = re.compile(r"^(\s*- (spare_c\d\d_(?!flop)[a-z0-9]+_\d+) \S+ .*\( )(-?\d+)( -?\d+ \).*)$")


def untie(source, target):
    """Take the first spare gate input off its tie net."""
    done = None
    inside = False
    tie = None
    with open(source) as layout, open(target, "w") as out:
        for line in layout:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside and done is None:
                net = TIE_NET.match(line)
                if net:
                    tie = net.group(1)
                pin = GATE_PIN.search(line) if tie else None
                if pin:
                    text = pin.group(0) + " " if pin.group(0) + " " in line else pin.group(0)
                    line = line.replace(text, "", 1)
                    done = (pin.group(1), pin.group(2), tie)
                if line.rstrip().endswith(";"):
                    tie = None
            out.write(line)
    if done is None:
        sys.exit(f"spares: {source} has no spare gate on a tie net")
    print(f"spares: wrote {target} with {done[0]}/{done[1]} taken off {done[2]}")
    return f"{done[0]}/{done[1]}"


def move(source, target):
    """Move the first spare gate one site to the right."""
    done = None
    inside = False
    with open(source) as layout, open(target, "w") as out:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and done is None:
                match = SPARE_GATE.match(line.rstrip("\n"))
                if match and ("FIXED" in line or "PLACED" in line):
                    x = int(match.group(3))
                    line = f"{match.group(1)}{x + SITE}{match.group(4)}\n"
                    done = (match.group(2), x)
            out.write(line)
    if done is None:
        sys.exit(f"spares: {source} has no placed spare gate")
    print(f"spares: wrote {target} with {done[0]} moved by {SITE} units in x, from {done[1]} to {done[1] + SITE}")
    return done[0]


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("untie", "move"):
        sys.exit("usage: spare_report_bad.py untie|move SOURCE TARGET EDITED")
    mode, source, target, edited = sys.argv[1:]
    name = untie(source, target) if mode == "untie" else move(source, target)

    # Name the edited instance for the make rule
    with open(edited, "w") as out:
        out.write(name + "\n")


if __name__ == "__main__":
    main()
