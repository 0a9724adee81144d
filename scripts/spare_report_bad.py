#!/usr/bin/env python3
"""Bad copies of a layout for the spare cell report."""

import fnmatch
import os
import re
import sys

SITE = 54
TIE_NET = re.compile(r"^\s*- (spare_c\d\d_low) ")
GATE_PIN = re.compile(r"\( (spare_c\d\d_(?!flop)[a-z0-9]+_\d+) (\w+) \)")
SPARE_GATE = re.compile(r"^(\s*- (spare_c\d\d_(?!flop)[a-z0-9]+_\d+) \S+ .*\( )(-?\d+)( -?\d+ \).*)$")
FLOP_CLOCK = re.compile(r"\( (spare_c\d\d)_flop_([01]) CLK \)")
SPARE_PLACE = re.compile(r"^\s*- (spare_c\d\d_\w+) \S+ .*\+ FIXED \( (-?\d+) (-?\d+) \) (\S+)")
LOGIC_CELL = re.compile(r"^(\s*- (\S+) (?!DECAP|FILLER|TAPCELL|fake)\S+ \+ PLACED \( )-?\d+ -?\d+( \) )(\S+)(.*)$")
NET_HEAD = re.compile(r"^(\s*- )(\S+)(?= |$)")
ALWAYS_ON_CLOCK = re.compile(r"\( (spare_c\d\d_flop_[3-9]) CLK \)")
REGISTER_PLACE = re.compile(r"^(\s*- (\S+) (SDFH\S+) \+ PLACED \( )-?\d+ -?\d+( \) .*)$")
ROW = 270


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


def read_list(path):
    listed = []
    with open(path) as fix:
        for line in fix:
            words = line.split("#", 1)[0].split()
            if len(words) == 3:
                listed.append((words[0], words[1], None if words[2] == "-" else words[2]))
    if not listed:
        sys.exit(f"spares: {path} lists no connection")
    return listed


# Find where each net's statement starts and ends in NETS
def net_spans(lines):
    spans = {}
    inside = False
    net = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            head = NET_HEAD.match(line) if net is None else None
            if head:
                net = head.group(2)
                spans[net] = [index, index]
            if net is not None:
                spans[net][1] = index
                if line.rstrip().endswith(";"):
                    net = None
    return spans


# Move one pin from a net to another, in place
def reconnect(lines, spans, inst, pin, old, new):
    text = f"( {inst} {pin} )"
    first, last = spans[old]
    for index in range(first, last + 1):
        if text in lines[index]:
            lines[index] = lines[index].replace(text + " ", "", 1) if text + " " in lines[index] \
                else lines[index].replace(text, "", 1)
            break
    else:
        sys.exit(f"spares: net {old} holds no {inst}/{pin}")
    lines[spans[new][0]] = NET_HEAD.sub(lambda head: f"{head.group(1)}{head.group(2)} {text}", lines[spans[new][0]], 1)


def borrow(source, target, listed):
    """Move an input of an unused spare gate in a cluster that the list does not use onto a functional net."""
    with open(source) as layout:
        lines = layout.readlines()
    spans = net_spans(lines)
    used = {inst.split("_")[1] for inst, pin, net in listed if inst.startswith("spare_c")}
    functional = next((net for inst, pin, net in listed if net and not net.startswith("spare_") and net in spans), None)
    if functional is None:
        sys.exit(f"spares: no net of the list stands in {source}")
    found = None
    for net in sorted(spans):
        match = re.match(r"spare_(c\d\d)_low$", net)
        if not match or match.group(1) in used:
            continue
        first, last = spans[net]
        pin = GATE_PIN.search("".join(lines[first:last + 1]))
        if pin:
            found = (pin.group(1), pin.group(2), net)
            break
    if found is None:
        sys.exit(f"spares: {source} has no spare gate on a tie net outside the clusters of the list")
    reconnect(lines, spans, found[0], found[1], found[2], functional)
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"spares: wrote {target} with {found[0]}/{found[1]} moved from {found[2]} to {functional}")
    return found[0]


def revert(source, target, listed):
    """Move the first listed pin of a spare back onto its cluster's tie net."""
    with open(source) as layout:
        lines = layout.readlines()
    spans = net_spans(lines)
    entry = next(((inst, pin, net) for inst, pin, net in listed
                  if inst.startswith("spare_c") and "_flop_" not in inst and net in spans), None)
    if entry is None:
        sys.exit(f"spares: the list connects no spare gate pin to a net of {source}")
    inst, pin, net = entry
    tie = f"spare_{inst.split('_')[1]}_low"
    if tie not in spans:
        sys.exit(f"spares: {source} has no net {tie}")
    reconnect(lines, spans, inst, pin, net, tie)
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"spares: wrote {target} with {inst}/{pin} moved from {net} back to {tie}")
    return f"{inst}/{pin}"


# Find the net that holds a pin
def pin_net(lines, spans, inst, pin):
    text = f"( {inst} {pin} )"
    for net, (first, last) in spans.items():
        if any(text in lines[index] for index in range(first, last + 1)):
            return net
    return None


def spare_places(lines):
    places = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = SPARE_PLACE.match(line)
            if match:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    return places


def unfree(source, target):
    """Move the always-on spare flop's clock onto flop 0's net of its cluster."""
    with open(source) as layout:
        lines = layout.readlines()
    spans = net_spans(lines)
    flop = next((match.group(1) for line in lines if (match := ALWAYS_ON_CLOCK.search(line))), None)
    if flop is None:
        sys.exit(f"spares: {source} has no spare flop beyond the recipe's on a clock net")
    other = flop.rsplit("_", 1)[0] + "_0"
    old = pin_net(lines, spans, flop, "CLK")
    new = pin_net(lines, spans, other, "CLK")
    if new is None:
        sys.exit(f"spares: {source} has no clock net on {other}/CLK")
    reconnect(lines, spans, flop, "CLK", old, new)
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"spares: wrote {target} with {flop}/CLK moved from {old} to {new}, the net of {other}")
    return flop


def idle(source, target):
    """Move flop 0 of the cluster furthest from the always-on spare flop onto that flop's clock net."""
    with open(source) as layout:
        lines = layout.readlines()
    spans = net_spans(lines)
    flop = next((match.group(1) for line in lines if (match := ALWAYS_ON_CLOCK.search(line))), None)
    if flop is None:
        sys.exit(f"spares: {source} has no spare flop beyond the recipe's on a clock net")
    places = spare_places(lines)
    fx, fy, orient = places[flop]
    far = max((name for name in places if name.endswith("_flop_0")),
              key=lambda name: abs(places[name][0] - fx) + abs(places[name][1] - fy))
    old = pin_net(lines, spans, far, "CLK")
    new = pin_net(lines, spans, flop, "CLK")
    reconnect(lines, spans, far, "CLK", old, new)
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"spares: wrote {target} with {far}/CLK moved from {old} to {new}, the always-on net of {flop}")
    return far


def ring(source, target):
    """Move the first placed logic cell into the row above the first cluster, inside its ring."""
    with open(source) as layout:
        lines = layout.readlines()
    places = spare_places(lines)
    if not places:
        sys.exit(f"spares: {source} has no fixed spare")
    cluster = sorted(places)[0].split("_")[1]
    members = [place for name, place in places.items() if name.split("_")[1] == cluster]
    x = min(place[0] for place in members)
    y = max(place[1] for place in members) + ROW
    orient = min(members, key=lambda place: place[1])[2]
    done = None
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = LOGIC_CELL.match(line.rstrip("\n"))
            if match and not match.group(2).startswith("spare_"):
                lines[index] = f"{match.group(1)}{x} {y}{match.group(3)}{orient}{match.group(5)}\n"
                done = match.group(2).replace("\\", "")
                break
    if done is None:
        sys.exit(f"spares: {source} has no placed logic cell")
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"spares: wrote {target} with {done} moved to ({x}, {y}), above cluster {cluster} and inside its ring")
    return done


def strand(source, target, lef_dir, recipe):
    """Move a control unit's register to a place in a bank channel that no spare reaches, but a cluster could."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import spare_report

    settings = spare_report.read_flow_settings(recipe)
    macros = spare_report.read_lefs(lef_dir)
    design = spare_report.read_def(source, with_nets=False)
    components = design["components"]
    units = design["units"]
    kinds = [kind for kind, master, count in settings["recipe"]]
    spare_name = re.compile(r"spare_c\d\d_(?:(%s)_\d+|(tielo|tiehi))$" % "|".join(re.escape(kind) for kind in kinds))
    spare_kinds = {}
    for inst in components:
        match = spare_name.match(inst)
        if match:
            spare_kinds[inst] = spare_report.kind_of(match.group(1) or match.group(2))
    geometry = spare_report.spare_geometry(design, macros, settings, spare_kinds)
    measured = kinds + ["tie"]
    centres = {kind: [] for kind in measured}
    for inst, kind in spare_kinds.items():
        x0, y0, x1, y1 = spare_report.cell_box(components[inst], macros, units)
        centres[kind].append(((x0 + x1) / 2.0, (y0 + y1) / 2.0))

    # Take the first register of a control unit
    with open(source) as layout:
        lines = layout.readlines()
    chosen = None
    for index, line in enumerate(lines):
        match = REGISTER_PLACE.match(line.rstrip("\n"))
        if match and not match.group(2).startswith("spare_"):
            name = match.group(2).replace("\\", "")
            if any(fnmatch.fnmatchcase(name, pattern) and not (exclude and fnmatch.fnmatchcase(name, exclude))
                   for unit, pattern, exclude in settings["units"]):
                chosen = (index, name, match)
                break
    if chosen is None:
        sys.exit(f"spares: {source} has no placed register of a control unit")
    index, name, match = chosen
    width, height = macros[match.group(3)]["size"]

    # Search the channels, nearest the spares first, for a point beyond reach that a cluster could serve
    limit = spare_report.REACH_LIMIT
    core_x0, core_y0, core_x1, core_y1 = geometry["core"]
    points = []
    for x0, y0, x1, y1 in geometry["channels"]:
        x = x0 + width / 2.0
        while x <= x1 - width / 2.0:
            y = max(y0, core_y0) + height / 2.0
            while y <= min(y1, core_y1) - height / 2.0:
                reach = max(min(abs(x - px) + abs(y - py) for px, py in centres[kind]) for kind in measured)
                if reach > limit + 1.0:
                    points.append((reach, x, y))
                y += height
            x += 0.5
    found = None
    for reach, x, y in sorted(points)[:400]:
        least, kind, place = spare_report.least_reach(x, y, measured, geometry["places"])
        if least < limit - 1.0:
            found = (x, y, reach, least)
            break
    if found is None:
        sys.exit(f"spares: no point in the channels of {source} is beyond reach yet within reach of an allowed place")
    x, y, reach, least = found
    lines[index] = (f"{match.group(1)}{int(round((x - width / 2.0) * units))} {int(round((y - height / 2.0) * units))}"
                    f"{match.group(4)}\n")
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"spares: wrote {target} with {name} moved to ({x:.2f}, {y:.2f}) in a bank channel, {reach:.1f} um from "
          f"a spare of every kind, though every kind may stand within {least:.1f} um")
    return name


def main():
    modes = {"untie": untie, "move": move, "swapclock": swap_clock, "crowd": crowd, "unfree": unfree, "idle": idle,
             "ring": ring}
    fix_modes = {"borrow": borrow, "revert": revert}
    if len(sys.argv) == 5 and sys.argv[1] in modes:
        mode, source, target, edited = sys.argv[1:]
        name = modes[mode](source, target)
    elif len(sys.argv) == 6 and sys.argv[1] in fix_modes:
        mode, source, target, edited, fix = sys.argv[1:]
        name = fix_modes[mode](source, target, read_list(fix))
    elif len(sys.argv) == 7 and sys.argv[1] == "strand":
        mode, source, target, edited, lef_dir, recipe = sys.argv[1:]
        name = strand(source, target, lef_dir, recipe)
    else:
        sys.exit("usage: spare_report_bad.py untie|move|swapclock|crowd|unfree|idle|ring SOURCE TARGET EDITED\n"
                 "       spare_report_bad.py borrow|revert SOURCE TARGET EDITED LIST\n"
                 "       spare_report_bad.py strand SOURCE TARGET EDITED LEF_DIR RECIPE")

    # Name the edited instance for the make rule
    with open(edited, "w") as out:
        out.write(name + "\n")


if __name__ == "__main__":
    main()
