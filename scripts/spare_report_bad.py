#!/usr/bin/env python3
"""Bad copies of a layout for the spare cell report."""

import re
import sys

SITE = 54
TIE_NET = re.compile(r"^\s*- (spare_c\d\d_low) ")
GATE_PIN = re.compile(r"\( (spare_c\d\d_(?!flop)[a-z0-9]+_\d+) (\w+) \)")
SPARE_GATE = re.compile(r"^(\s*- (spare_c\d\d_(?!flop)[a-z0-9]+_\d+) \S+ .*\( )(-?\d+)( -?\d+ \).*)$")
FLOP_CLOCK = re.compile(r"\( (spare_c\d\d)_flop_([01]) CLK \)")
SPARE_PLACE = re.compile(r"^\s*- (spare_c\d\d_\w+) \S+ .*\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)")
LOGIC_CELL = re.compile(r"^(\s*- (\S+) (?!DECAP|FILLER|TAPCELL|fake)\S+ \+ PLACED \( )-?\d+ -?\d+( \) )(\S+)(.*)$")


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


def swap_clock(source, target):
    """Swap the CLK nets of flop_0 and flop_1 of the first cluster in NETS."""
    with open(source) as layout:
        lines = layout.readlines()
    inside = False
    cluster = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = FLOP_CLOCK.search(line)
            if match:
                cluster = match.group(1)
                break
    if cluster is None:
        sys.exit(f"spares: {source} has no spare flop on a clock net")

    # Rename each CLK connection to the other flop in one pass
    swapped = {"0": 0, "1": 0}

    def other(match):
        swapped[match.group(2)] += 1
        return f"( {cluster}_flop_{'1' if match.group(2) == '0' else '0'} CLK )"

    own = re.compile(r"\( (%s)_flop_([01]) CLK \)" % cluster)
    inside = False
    with open(target, "w") as out:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                line = own.sub(other, line)
            out.write(line)
    if swapped != {"0": 1, "1": 1}:
        sys.exit(f"spares: {source} holds the CLK pins of {cluster}_flop_0 and _1 {swapped['0']} and {swapped['1']} times")
    print(f"spares: wrote {target} with the CLK nets of {cluster}_flop_0 and {cluster}_flop_1 swapped")
    return f"{cluster}_flop_0"


def crowd(source, target):
    """Move the first placed logic cell onto the first spare of the layout."""
    with open(source) as layout:
        lines = layout.readlines()
    spot = None
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = SPARE_PLACE.match(line)
            if match:
                spot = match.groups()
                break
    if spot is None:
        sys.exit(f"spares: {source} has no fixed spare")
    done = None
    inside = False
    with open(target, "w") as out:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and done is None:
                match = LOGIC_CELL.match(line.rstrip("\n"))
                if match and not match.group(2).startswith("spare_"):
                    line = f"{match.group(1)}{spot[1]} {spot[2]}{match.group(3)}{spot[3]}{match.group(5)}\n"
                    done = match.group(2).replace("\\", "")
            out.write(line)
    if done is None:
        sys.exit(f"spares: {source} has no placed logic cell")
    print(f"spares: wrote {target} with {done} moved onto {spot[0]} at ({spot[1]}, {spot[2]})")
    return done


def main():
    modes = {"untie": untie, "move": move, "swapclock": swap_clock, "crowd": crowd}
    if len(sys.argv) != 5 or sys.argv[1] not in modes:
        sys.exit("usage: spare_report_bad.py untie|move|swapclock|crowd SOURCE TARGET EDITED")
    mode, source, target, edited = sys.argv[1:]
    name = modes[mode](source, target)

    # Name the edited instance for the make rule
    with open(edited, "w") as out:
        out.write(name + "\n")


if __name__ == "__main__":
    main()
