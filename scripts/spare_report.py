#!/usr/bin/env python3
"""Spare cell report."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import time

REACH_LIMIT = 30.0
SCAN_IN = re.compile(r"scan_in(\[\d+\])?$")
SCAN_OUT = re.compile(r"scan_out(\[\d+\])?$")
NETLIST_CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL = ("DECAP", "FILLER", "TAPCELL")
PASS_THROUGH = ("BUF", "HB")
CLOCK_PASS = ("BUF", "INV", "CKINV", "HB")
XOR_COUNTER = 3
START = time.time()


class InputError(Exception):
    pass


def branch_name(gate):
    match = re.match(r"u_(\w+?)_gate\.u_gate$", gate or "")
    return match.group(1) if match else str(gate)


def say(text):
    print(f"spares: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    return path


def unescape(name):
    return name.replace("\\", "")


# Read cell sizes and pin directions
def read_lefs(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise InputError(f"no LEF files in {folder}")
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION" and len(words) >= 2:
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "USE" and len(words) >= 2:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    return macros


# Read the recipe, control units, flop branches, ring and channel mouth
def read_flow_settings(path):
    with open(need(path)) as script:
        text = script.read()

    def value(name):
        match = re.search(r"^set %s (\S+)" % name, text, re.M)
        if not match:
            raise InputError(f"{path} sets no {name}")
        return match.group(1)

    def body(name):
        match = re.search(r"^set %s \{(.*?)\n\}" % name, text, re.S | re.M)
        if not match:
            raise InputError(f"{path} sets no list {name}")
        return match.group(1)

    recipe = [(kind, master, int(count)) for kind, master, count in
              re.findall(r"\{(\w+)\s+(\S+)\s+(\d+)\}", body("spare_recipe"))]
    units = [(unit, pattern, exclude) for unit, pattern, exclude in
             re.findall(r"\{(\w+)\s+\{([^}]*)\}(?:\s+\{([^}]*)\})?\}", body("spare_units"))]
    if not recipe or not units:
        raise InputError(f"cannot read the recipe or the control units from {path}")
    match = re.search(r"^set spare_flop_gates \{([^}]*)\}", text, re.M)
    if not match or not match.group(1).split():
        raise InputError(f"{path} sets no list spare_flop_gates")
    return {
        "recipe": recipe,
        "tie_low": value("spare_tie_low"),
        "tie_high": value("spare_tie_high"),
        "units": units,
        "channel_mouth": float(value("spare_channel_mouth")),
        "flop_gates": match.group(1).split(),
        "ring_x": float(value("spare_ring_x")),
        "ring_y": float(value("spare_ring_y")),
        "macro_clearance": float(value("spare_macro_clearance")),
        "core_margin": float(value("spare_core_margin")),
    }


# Stream the components, pins and nets of a DEF
def read_def(path, with_nets=True):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "soft": [], "hard": 0, "rows": []}
    components = design["components"]
    pins = design["pins"]
    nets = design["nets"]
    declared = {}
    section = None
    statement = []
    net = None
    connections = None
    skipping = False
    number = 0
    name = None

    def fail(text):
        raise InputError(f"{path}:{number}: {text}")

    def add_component(words):
        if len(words) < 4 or words[0] != "-" or words[-1] != ";":
            fail("cannot read the component")
        entry = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                if index + 5 >= len(words) or words[index + 1] != "(" or words[index + 4] != ")":
                    fail("cannot read the placement")
                entry.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]), orient=words[index + 5])
        components[unescape(words[1])] = entry

    with open(need(path)) as layout:
        for number, line in enumerate(layout, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design["die"] = [int(word) for word in re.findall(r"-?\d+", line)]
                elif line.startswith("ROW "):
                    words = line.split()
                    if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                        fail("cannot read the row")
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11])))
                elif line.startswith("BLOCKAGES "):
                    section = "BLOCKAGES"
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                    declared[section] = int(line.split()[1])
                    if section == "NETS" and not with_nets:
                        break
                elif line.startswith("END DESIGN"):
                    section = "DONE"
                    break
                continue
            if line.startswith("END " + section):
                if statement or net is not None:
                    fail(f"the last statement of {section} is not closed")
                section = None
                continue

            if section == "BLOCKAGES":
                words = line.split()
                if "PLACEMENT" in words and "SOFT" in words:
                    numbers = [int(word) for word in words if re.match(r"-?\d+$", word)]
                    if "RECT" not in words or len(numbers) != 4:
                        fail("cannot read the soft blockage")
                    design["soft"].append(numbers)
                elif "PLACEMENT" in words:
                    design["hard"] += 1
            elif section == "COMPONENTS":
                words = line.split()
                if words:
                    statement.extend(words)
                    if words[-1] == ";":
                        add_component(statement)
                        statement = []
            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    if len(words) < 2:
                        fail("cannot read the pin")
                    name = unescape(words[1])
                    pins[name] = None
                if "DIRECTION" in words:
                    if name is None or words.index("DIRECTION") + 1 >= len(words):
                        fail("cannot read the pin direction")
                    pins[name] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if skipping:
                    if line.rstrip().endswith(";"):
                        skipping = False
                        net = None
                    continue
                words = line.split()
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "-" and net is None and index + 1 < len(words):
                        net = unescape(words[index + 1])
                        connections = nets[net] = []
                        index += 2
                    elif word == "(" and net is not None:
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            fail("cannot read the connection")
                        if words[index + 1] == "PIN":
                            connections.append((None, unescape(words[index + 2])))
                        else:
                            connections.append((unescape(words[index + 1]), words[index + 2]))
                        index += 4
                    elif word == "+" and net is not None:
                        if line.rstrip().endswith(";"):
                            net = None
                        else:
                            skipping = True
                        break
                    elif word == ";" and net is not None:
                        net = None
                        index += 1
                    else:
                        fail(f"unexpected {word!r} in NETS")

    if design["units"] is None or not design["die"] or len(design["die"]) != 4:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    wanted = ("COMPONENTS", "PINS", "NETS") if with_nets else ("COMPONENTS",)
    for name in wanted:
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
    if with_nets and section != "DONE":
        raise InputError(f"{path}: ends before END DESIGN")
    for name, table in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if name in wanted and len(table) != declared[name]:
            raise InputError(f"{path}: {name} declares {declared[name]} but holds {len(table)}")
    return design


def read_chains(path):
    listed = {}
    with open(need(path)) as order:
        for number, line in enumerate(order, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                raise InputError(f"{path}:{number}: cannot read the line")
            name = unescape(words[2])
            listed[name] = listed.get(name, 0) + 1
    return listed


# Count the synthesized cells and their area
def read_netlist(path, macros):
    cells = 0
    area = 0.0
    with open(need(path)) as netlist:
        for number, line in enumerate(netlist, 1):
            match = NETLIST_CELL.match(line)
            if not match or match.group(1) in VERILOG_WORDS:
                continue
            master = match.group(1)
            if master not in macros or macros[master]["size"] is None:
                raise InputError(f"{path}:{number}: {master} is not in the LEFs")
            if master.startswith("fake"):
                continue
            width, height = macros[master]["size"]
            cells += 1
            area += width * height
    if cells == 0:
        raise InputError(f"{path}: no cells")
    return cells, area


# Read a fix's list of connections: INSTANCE PIN NET, "-" for an open pin
def read_fix(path):
    listed = []
    seen = set()
    with open(need(path)) as fix:
        for number, line in enumerate(fix, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise InputError(f"{path}:{number}: cannot read the line, INSTANCE PIN NET expected")
            inst, pin, net = words
            if (inst, pin) in seen:
                raise InputError(f"{path}:{number}: {inst}/{pin} is listed twice")
            seen.add((inst, pin))
            listed.append((inst, pin, None if net == "-" else net))
    if not listed:
        raise InputError(f"{path} lists no connection")
    return listed


class Report:
    def __init__(self):
        self.findings = []
        self.notes = []
        self.lines = []

    def finding(self, check, text):
        self.findings.append((check, text))

    def write(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            self.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.write()


# Where the origin of a cluster's box may stand, in um
# The box with its ring must lie inside the core less its margin and clear every
# keep-out, so the origin lies in a rectangle less one open rectangle for each
# keep-out. The nearest such point is a corner, an edge crossing, or the point
# projected onto an edge.
class ClusterPlaces:
    def __init__(self, core, keepouts, width, height, ring_x, ring_y, margin):
        x0, y0, x1, y1 = core
        self.bounds = (x0 + margin + ring_x, y0 + margin + ring_y, x1 - margin - ring_x - width, y1 - margin - ring_y - height)
        self.forbidden = [(kx0 - width - ring_x, ky0 - height - ring_y, kx1 + ring_x, ky1 + ring_y)
                          for kx0, ky0, kx1, ky1 in keepouts]
        rects = [self.bounds] + self.forbidden
        self.horizontal = [(rx0, rx1, y) for rx0, ry0, rx1, ry1 in rects for y in (ry0, ry1)]
        self.vertical = [(x, ry0, ry1) for rx0, ry0, rx1, ry1 in rects for x in (rx0, rx1)]
        crossings = [(x, y) for hx0, hx1, y in self.horizontal for x, vy0, vy1 in self.vertical
                     if hx0 <= x <= hx1 and vy0 <= y <= vy1]
        self.corners = [point for point in crossings if self.allowed(*point)]

    def allowed(self, x, y):
        bx0, by0, bx1, by1 = self.bounds
        if not (bx0 - 1e-9 <= x <= bx1 + 1e-9 and by0 - 1e-9 <= y <= by1 + 1e-9):
            return False
        return not any(fx0 + 1e-9 < x < fx1 - 1e-9 and fy0 + 1e-9 < y < fy1 - 1e-9 for fx0, fy0, fx1, fy1 in self.forbidden)

    def nearest(self, x, y):
        if self.allowed(x, y):
            return 0.0, (x, y)
        points = list(self.corners)
        points += [(min(max(x, hx0), hx1), hy) for hx0, hx1, hy in self.horizontal]
        points += [(vx, min(max(y, vy0), vy1)) for vx, vy0, vy1 in self.vertical]
        best = (float("inf"), None)
        for px, py in points:
            distance = abs(px - x) + abs(py - y)
            if distance < best[0] and self.allowed(px, py):
                best = (distance, (px, py))
        return best


def kind_of(spare_kind):
    return "tie" if spare_kind in ("tielo", "tiehi") else spare_kind


def cell_box(entry, macros, units):
    width, height = macros[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = entry["x"] / units
    y = entry["y"] / units
    return x, y, x + width, y + height


# Core, channels, keep-outs and where each layout of cluster may stand, in um
# spare_kinds: the kind of each spare cell, by name
def spare_geometry(design, macros, settings, spare_kinds):
    units = design["units"]
    components = design["components"]
    if not design["rows"]:
        raise InputError("the DEF has no ROW statements, so no core area")
    row_ys = sorted({y for x, y, width in design["rows"]})
    pitch = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0)
    core = (min(x for x, y, width in design["rows"]) / units, row_ys[0] / units,
            max(x + width for x, y, width in design["rows"]) / units, (row_ys[-1] + pitch) / units)
    mouth = settings["channel_mouth"]
    clearance = settings["macro_clearance"]
    channels = [(x0 / units, y0 / units - mouth, x1 / units, y1 / units + mouth) for x0, y0, x1, y1 in design["soft"]]
    macro_boxes = [(inst, cell_box(entry, macros, units)) for inst, entry in components.items()
                   if entry["master"].startswith("fake")]
    keepouts = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for inst, (x0, y0, x1, y1) in macro_boxes]
    keepouts += channels

    # Group the clusters by layout: box size, and kind and offset of each cell
    cells = {}
    for inst, kind in spare_kinds.items():
        x0, y0, x1, y1 = cell_box(components[inst], macros, units)
        cells.setdefault(inst.split("_")[1], []).append((kind, (x0 + x1) / 2.0, (y0 + y1) / 2.0, (x0, y0, x1, y1)))
    layouts = set()
    for members in cells.values():
        x0 = min(member[3][0] for member in members)
        y0 = min(member[3][1] for member in members)
        x1 = max(member[3][2] for member in members)
        y1 = max(member[3][3] for member in members)
        offsets = tuple(sorted((kind, round(x - x0, 4), round(y - y0, 4)) for kind, x, y, cell in members))
        layouts.add((round(x1 - x0, 4), round(y1 - y0, 4), offsets))
    places = [(ClusterPlaces(core, keepouts, width, height, settings["ring_x"], settings["ring_y"], settings["core_margin"]),
               offsets) for width, height, offsets in sorted(layouts)]
    return {"core": core, "channels": channels, "macros": macro_boxes, "places": places}


# The least reach that any place of the clusters could give a point, over the kinds
# Returns the reach, the kind that sets it and where its nearest cell could stand.
def least_reach(x, y, kinds, places):
    worst = (-1.0, None, None)
    for kind in kinds:
        best = (float("inf"), None)
        for allowed, offsets in places:
            for cell_kind, dx, dy in offsets:
                if cell_kind == kind:
                    distance, point = allowed.nearest(x - dx, y - dy)
                    if distance < best[0]:
                        best = (distance, (point[0] + dx, point[1] + dy))
        if best[0] > worst[0]:
            worst = (best[0], kind, best[1])
    return worst


def run(args, report):
    settings = read_flow_settings(args.recipe)
    recipe = settings["recipe"]
    kinds = [kind for kind, master, count in recipe]
    reach_kinds = kinds + ["tie"]
    say(f"recipe: {', '.join(f'{count} {kind}' for kind, master, count in recipe)}, tie-low and tie-high")

    # Read the inputs
    macros = read_lefs(args.lef_dir)
    say(f"read {len(macros)} masters from {args.lef_dir}")
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]
    ports = design["pins"]
    say(f"read {args.def_file}: {len(components)} components, {len(ports)} pins, {len(nets)} nets "
        f"({time.time() - START:.1f} s)")
    if os.path.realpath(args.reference) == os.path.realpath(args.def_file):
        reference = design
    else:
        reference = read_def(args.reference, with_nets=False)
        say(f"read {args.reference}: {len(reference['components'])} components ({time.time() - START:.1f} s)")
    chains = read_chains(args.chains)
    say(f"read {args.chains}: {len(chains)} flops in the chains")
    units = design["units"]

    # Index the connections by instance
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst is None:
                if pin not in ports:
                    raise InputError(f"{args.def_file}: net {net} names the unknown pin {pin}")
                continue
            if inst not in components:
                raise InputError(f"{args.def_file}: net {net} names the unknown component {inst}")
            pins_of.setdefault(inst, {})[pin] = net

    missing_directions = set()

    def master_of(inst):
        return components[inst]["master"]

    def pin_info(inst, pin):
        macro = macros.get(master_of(inst))
        info = macro["pins"].get(pin) if macro else None
        if info is None or info["direction"] is None:
            if (master_of(inst), pin) not in missing_directions:
                missing_directions.add((master_of(inst), pin))
                report.finding("lef", f"no direction for pin {pin} of {master_of(inst)} ({inst}) in the LEFs")
            return None
        return info

    def port_direction(pin):
        if ports[pin] is None and pin not in missing_directions:
            missing_directions.add(pin)
            report.finding("lef", f"no direction for port {pin} in the DEF")
        return ports[pin]

    def drivers(net):
        found = []
        for inst, pin in nets[net]:
            if inst is None:
                if port_direction(pin) == "INPUT":
                    found.append((None, pin))
            else:
                info = pin_info(inst, pin)
                if info and info["direction"] == "OUTPUT":
                    found.append((inst, pin))
        return found

    def loads(net):
        found = []
        for inst, pin in nets[net]:
            if inst is None:
                if port_direction(pin) in ("OUTPUT", "INOUT"):
                    found.append((None, pin))
            else:
                info = pin_info(inst, pin)
                if info and info["direction"] in ("INPUT", "INOUT"):
                    found.append((inst, pin))
        return found

    def label(inst, pin):
        return f"port {pin}" if inst is None else f"{inst}/{pin}"

    def size(master):
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            raise InputError(f"no size for {master} in the LEFs")
        return macro["size"]

    def box(inst):
        entry = components[inst]
        if entry["x"] is None:
            raise InputError(f"{inst} is not placed")
        width, height = size(entry["master"])
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = entry["x"] / units
        y = entry["y"] / units
        return x, y, x + width, y + height

    def centre(inst):
        x0, y0, x1, y1 = box(inst)
        return (x0 + x1) / 2.0, (y0 + y1) / 2.0

    def dbu_box(inst):
        entry = components[inst]
        if entry["x"] is None:
            raise InputError(f"{inst} is not placed")
        width, height = size(entry["master"])
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return entry["x"], entry["y"], entry["x"] + int(round(width * units)), entry["y"] + int(round(height * units))

    # Find the spares and their clusters
    kind_pattern = "|".join(re.escape(kind) for kind in kinds)
    spare_name = re.compile(r"spare_c(\d\d)_(?:(%s)_(\d+)|(tielo|tiehi))$" % kind_pattern)
    spares = {}
    clusters = {}
    for inst in components:
        if not inst.startswith("spare_"):
            continue
        match = spare_name.match(inst)
        if not match:
            report.finding("recipe", f"{inst} ({master_of(inst)}) does not follow spare_cNN_<kind>_<i>")
            continue
        cluster = "c" + match.group(1)
        kind = match.group(2) or match.group(4)
        spares[inst] = {"cluster": cluster, "kind": kind}
        clusters.setdefault(cluster, []).append(inst)
    say(f"{len(spares)} spares in {len(clusters)} clusters")

    # Check each pin of the fix's list, and take its spares as used
    fix = None
    used = {}
    if args.fix:
        fix = read_fix(args.fix)
        for inst, pin, net in fix:
            if inst not in components:
                report.finding("fix", f"the list names {inst}, which the layout lacks")
                continue
            macro = macros.get(master_of(inst))
            if macro is None or pin not in macro["pins"]:
                report.finding("fix", f"the list names {inst}/{pin}, but {master_of(inst)} has no pin {pin}")
                continue
            found = pins_of.get(inst, {}).get(pin)
            if found != net:
                report.finding("fix", f"{inst}/{pin} is on net {found or 'none'}, the list gives {net or 'none'}")
            if inst in spares:
                used.setdefault(inst, {})[pin] = net
        say(f"read {args.fix}: {len(fix)} pins, {len(used)} spares used: {' '.join(sorted(used))}")
    if not spares:
        report.finding("recipe", "the DEF holds no spare cells")

    for cluster, members in sorted(clusters.items()):
        expected = {f"spare_{cluster}_tielo": settings["tie_low"], f"spare_{cluster}_tiehi": settings["tie_high"]}
        for kind, master, count in recipe:
            for index in range(count):
                expected[f"spare_{cluster}_{kind}_{index}"] = master
        always_on_flop = f"spare_{cluster}_flop_{len(settings['flop_gates'])}"
        if args.free_gate and always_on_flop in members:
            expected[always_on_flop] = next(master for kind, master, count in recipe if kind == "flop")
        for name in sorted(set(expected) - set(members)):
            report.finding("recipe", f"cluster {cluster} lacks {name} ({expected[name]})")
        for name in sorted(set(members) - set(expected)):
            report.finding("recipe", f"cluster {cluster} holds {name} ({master_of(name)}) beyond the recipe")
        for name in sorted(set(members) & set(expected)):
            if master_of(name) != expected[name]:
                report.finding("recipe", f"{name} is {master_of(name)}, the recipe gives {expected[name]}")

    def spare_tie_output(inst, pin):
        return inst in spares and spares[inst]["kind"] in ("tielo", "tiehi") \
            and pin_info(inst, pin) is not None and pin_info(inst, pin)["direction"] == "OUTPUT"

    # Check that an input hangs on a spare tie cell
    def check_tied(inst, pin):
        net = pins_of.get(inst, {}).get(pin)
        if net is None:
            report.finding("input", f"{inst}/{pin} is unconnected (floating)")
            return
        sources = drivers(net)
        if len(sources) != 1 or not spare_tie_output(*sources[0]):
            named = ", ".join(label(*source) for source in sources) or "nothing"
            if inst in used:
                report.finding("fix", f"{inst}/{pin} is on net {net}, driven by {named}, but the list does not name the pin")
            elif fix is not None:
                report.finding("used", f"{inst} is used but the list does not name it "
                               f"({inst}/{pin} is on net {net}, driven by {named})")
            else:
                report.finding("input", f"{inst}/{pin} is on net {net}, driven by {named}, not by a spare tie cell")
            return
        tie = sources[0][0]
        if spares[tie]["cluster"] != spares[inst]["cluster"]:
            report.notes.append(f"{inst}/{pin} is tied by {tie} of another cluster")

    def signal_pins(inst, direction):
        macro = macros.get(master_of(inst))
        if macro is None:
            report.finding("lef", f"{master_of(inst)} ({inst}) is not in the LEFs")
            return []
        return [pin for pin, info in macro["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def is_register(inst):
        return not inst.startswith("spare_") and master_of(inst).startswith("SDFH")

    # Accept a net that clocks a register, or a clock buffer's net of CLK pins only
    def clock_net(net):
        sinks = loads(net)
        if any(inst is not None and pin == "CLK" and is_register(inst) for inst, pin in sinks):
            return True
        sources = drivers(net)
        return len(sources) == 1 and sources[0][0] is not None \
            and master_of(sources[0][0]).startswith(("BUF", "ICG")) \
            and all(inst is not None and pin == "CLK" for inst, pin in sinks)

    # Accept a net that reaches a register's SE, or the scan_en port's net
    def scan_enable_net(net):
        return any(inst is None and pin == "scan_en" for inst, pin in nets[net]) \
            or any(inst is not None and pin == "SE" and is_register(inst) for inst, pin in loads(net))

    def input_of(inst):
        inputs = signal_pins(inst, "INPUT")
        return pins_of.get(inst, {}).get(inputs[0]) if len(inputs) == 1 else None

    def output_of(inst):
        outputs = signal_pins(inst, "OUTPUT")
        return pins_of.get(inst, {}).get(outputs[0]) if len(outputs) == 1 else None

    # Trace a scan input back through buffers to a QN or a scan_in port
    # Trace a scan input back through buffers, delay cells and pairs of
    # inverters, which repair may put on a chain, to a flop or a scan input
    def scan_source(net):
        inverted = False
        for _ in range(64):
            sources = drivers(net)
            if len(sources) != 1:
                return False, f"{len(sources)} drivers"
            inst, pin = sources[0]
            if inst is None:
                return bool(SCAN_IN.match(pin)) and not inverted, label(inst, pin)
            master = master_of(inst)
            if pin == "QN" and master.startswith(("SDF", "DFF")):
                if inverted:
                    return False, f"{label(inst, pin)} through an odd number of inverters"
                return True, label(inst, pin)
            if master.startswith("INV"):
                inverted = not inverted
            elif not master.startswith(PASS_THROUGH):
                return False, f"{label(inst, pin)} ({master})"
            net = input_of(inst)
            if net is None:
                return False, f"{label(inst, pin)} with no input"
        return False, "a loop"

    # Follow a QN through buffers and delay cells to its sinks
    def chain_sinks(net):
        sinks = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads(net):
                if inst is not None and master_of(inst).startswith(PASS_THROUGH):
                    following = output_of(inst)
                    if following is not None:
                        pending.append(following)
                    continue
                sinks.append((inst, pin))
        return sinks

    def chain_sink(inst, pin):
        if inst is None:
            return bool(SCAN_OUT.match(pin))
        return pin == "SI"

    # Trace a clock net back through the tree's buffers and inverters to its clock gate
    # Returns the gate, or None and what the trace ended on.
    traced = {}

    def clock_gate(net):
        start = net
        if start in traced:
            return traced[start]
        result = (None, "a loop")
        for _ in range(64):
            sources = drivers(net)
            if len(sources) != 1:
                result = (None, f"net {net} with {len(sources)} drivers")
                break
            inst, pin = sources[0]
            if inst is None:
                result = (None, label(inst, pin))
                break
            master = master_of(inst)
            if master.startswith("ICG") and args.through_gates and re.search(args.through_gates, inst):
                net = pins_of.get(inst, {}).get("CLK")
                if net is None:
                    result = (None, f"{label(inst, pin)} with no clock input")
                    break
                continue
            if master.startswith("ICG"):
                result = (inst, label(inst, pin))
                break
            if not master.startswith(CLOCK_PASS):
                result = (None, f"{label(inst, pin)} ({master})")
                break
            net = input_of(inst)
            if net is None:
                result = (None, f"{label(inst, pin)} with no input")
                break
        traced[start] = result
        return result

    def drives(inst, pin, sink, sink_pin):
        if fix is not None:
            report.finding("used", f"{inst} is used but the list does not name it "
                           f"({inst}/{pin} drives {label(sink, sink_pin)})")
        else:
            report.finding("output", f"{inst}/{pin} drives a functional load {label(sink, sink_pin)}")

    # Check the connections of each spare
    flop_clocks = {}
    for inst in sorted(spares):
        kind = spares[inst]["kind"]
        if master_of(inst) not in macros:
            report.finding("lef", f"{master_of(inst)} ({inst}) is not in the LEFs")
            continue
        connected = pins_of.get(inst, {})
        if kind in ("tielo", "tiehi"):
            for pin in signal_pins(inst, "OUTPUT"):
                net = connected.get(pin)
                if kind == "tielo" and net != f"spare_{spares[inst]['cluster']}_low":
                    report.finding("tie", f"{inst}/{pin} is on net {net or 'none'}, not spare_{spares[inst]['cluster']}_low")
                if net is None:
                    continue
                if inst in used:
                    continue
                for sink, sink_pin in loads(net):
                    tied = sink in spares and (spares[sink]["kind"] not in ("flop", "tielo", "tiehi") or sink_pin == "D")
                    if not tied:
                        drives(inst, pin, sink, sink_pin)
            continue

        if kind == "flop":
            if "D" not in used.get(inst, {}):
                check_tied(inst, "D")
            for pin, test, check, what in (("CLK", clock_net, "clock", "a clock net"),
                                           ("SE", scan_enable_net, "scan_enable", "the scan enable tree")):
                net = connected.get(pin)
                if net is None:
                    report.finding(check, f"{inst}/{pin} is unconnected (floating)")
                elif not test(net):
                    report.finding(check, f"{inst}/{pin} is on net {net}, not on {what}")
                elif pin == "CLK":
                    flop_clocks[inst] = net
            net = connected.get("SI")
            if net is None:
                report.finding("scan_in", f"{inst}/SI is unconnected (floating)")
            else:
                good, source = scan_source(net)
                if not good:
                    report.finding("scan_in", f"{inst}/SI is on net {net}, traced to {source}, not to a scan chain")
            if chains.get(inst, 0) != 1:
                report.finding("chain", f"{inst} stands {chains.get(inst, 0)} times in {args.chains}")
            net = connected.get("QN")
            if net is not None and inst not in used:
                for sink, sink_pin in chain_sinks(net):
                    if not chain_sink(sink, sink_pin):
                        drives(inst, "QN", sink, sink_pin)
            continue

        for pin in signal_pins(inst, "INPUT"):
            if pin not in used.get(inst, {}):
                check_tied(inst, pin)
        if inst in used:
            continue
        for pin in signal_pins(inst, "OUTPUT"):
            net = connected.get(pin)
            if net is None:
                continue
            for sink, sink_pin in loads(net):
                drives(inst, pin, sink, sink_pin)
    say(f"checked the connections of {len(spares)} spares")

    # Check the clock branch of each spare flop
    flop_gates = settings["flop_gates"]
    flop_count = sum(count for kind, master, count in recipe if kind == "flop")
    if flop_count != len(flop_gates):
        report.finding("branch", f"the recipe gives {flop_count} flops per cluster, but spare_flop_gates names "
                       f"{len(flop_gates)} clock gates")
    for gate in flop_gates:
        if gate not in components or not master_of(gate).startswith("ICG"):
            report.finding("branch", f"spare_flop_gates names {gate}, which is no clock gate of the layout")
    branch_gates = flop_gates + ([args.free_gate] if args.free_gate else [])
    if args.free_gate and (args.free_gate not in components or not master_of(args.free_gate).startswith("ICG")):
        report.finding("free", f"the always-on branch's gate {args.free_gate} is no clock gate of the layout")
    flop_branch = {}
    for inst in sorted(flop_clocks):
        index = int(inst.rsplit("_", 1)[1])
        expected = branch_gates[index] if index < len(branch_gates) else None
        gate, end = clock_gate(flop_clocks[inst])
        flop_branch[inst] = gate
        if gate is None:
            report.finding("branch", f"{inst}/CLK traces to {end}, not to a clock gate")
        elif expected is None:
            report.finding("branch", f"{inst} has no clock gate in spare_flop_gates (it is on the branch of {gate})")
        elif gate != expected:
            report.finding("branch", f"{inst} is on the branch of {gate}, not {expected}")

    # Find a register's clock gate
    def register_gate(inst, unit):
        net = pins_of.get(inst, {}).get("CLK")
        if net is None:
            report.finding("branch", f"{inst} ({unit}) has no clock net, so no spare flop branch serves it")
            return None
        gate, end = clock_gate(net)
        if gate is None:
            report.finding("branch", f"{inst} ({unit}): CLK traces to {end}, not to a clock gate")
        return gate

    # Count the spare flops of each branch
    branch_counts = {gate: sum(1 for found in flop_branch.values() if found == gate) for gate in branch_gates}
    say("spare flops by branch: " + ", ".join(f"{branch_name(gate)} {branch_counts[gate]}" for gate in branch_gates))

    # Compare the places with the reference layout
    reference_spares = {name: entry for name, entry in reference["components"].items() if name.startswith("spare_")}
    checked_spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    reference_units = reference["units"]
    for name in sorted(set(reference_spares) - set(checked_spares)):
        report.finding("place", f"{name} is missing, but stands in the reference")
    for name in sorted(set(checked_spares) - set(reference_spares)):
        report.finding("place", f"{name} is new, not in the reference")
    for name in sorted(set(checked_spares) & set(reference_spares)):
        was = reference_spares[name]
        now = checked_spares[name]
        if now["x"] is None or was["x"] is None:
            report.finding("place", f"{name} is not placed in both layouts")
            continue
        if (now["x"] / units, now["y"] / units) != (was["x"] / reference_units, was["y"] / reference_units):
            report.finding("place", f"{name} moved from ({was['x'] / reference_units:.3f}, {was['y'] / reference_units:.3f}) "
                           f"to ({now['x'] / units:.3f}, {now['y'] / units:.3f}) um")
        if now["orient"] != was["orient"]:
            report.finding("place", f"{name} re-oriented from {was['orient']} to {now['orient']}")
        if now["status"] != "FIXED":
            report.finding("place", f"{name} is {now['status']}, not FIXED")
    say(f"compared the places of {len(checked_spares)} spares with {args.reference}")

    # Take the channels from the floorplan's soft blockages
    boxes = [box(inst) for inst, entry in components.items() if entry["master"].startswith("fake")]
    mouth = settings["channel_mouth"]
    channels = [(x0 / units, y0 / units - mouth, x1 / units, y1 / units + mouth) for x0, y0, x1, y1 in design["soft"]]
    say(f"{len(boxes)} macros, {len(channels)} channels")

    # Sort the registers by control unit
    registers = []
    outside_units = 0
    for inst in components:
        if not is_register(inst):
            continue
        unit = None
        for name, pattern, exclude in settings["units"]:
            if fnmatch.fnmatchcase(inst, pattern) and not (exclude and fnmatch.fnmatchcase(inst, exclude)):
                unit = name
                break
        if unit is None:
            outside_units += 1
            continue
        # Count a register over a macro as one in a channel, as the layout flow does
        x, y = centre(inst)
        in_channel = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channels + boxes)
        registers.append((unit, inst, x, y, in_channel, register_gate(inst, unit)))

    # Measure the reach to each kind of spare, to a flop on the register's own branch
    places = {kind: [] for kind in reach_kinds}
    flop_places = {gate: [] for gate in branch_gates}
    for inst, spare in spares.items():
        kind = "tie" if spare["kind"] in ("tielo", "tiehi") else spare["kind"]
        places[kind].append(centre(inst))
        if kind == "flop" and flop_branch.get(inst) in flop_places:
            flop_places[flop_branch[inst]].append(centre(inst))
    for kind in reach_kinds:
        if not places[kind]:
            report.finding("reach", f"the layout holds no {kind} spare, so no register reaches one")
    for gate in flop_gates:
        if places["flop"] and not flop_places[gate]:
            report.finding("reach", f"no spare flop is on the branch of {gate}, so no register of it reaches one")
    measured = [kind for kind in reach_kinds if places[kind]]
    stats = {}
    branch_stats = {}
    worst = 0.0
    worst_channel = 0.0
    worst_flop = {gate: 0.0 for gate in branch_gates}
    too_far = []
    channel_reach = []
    for unit, inst, x, y, in_channel, gate in registers:
        row = stats.setdefault((unit, in_channel), {"count": 0, "max": {}, "sum": {}, "flops": 0})
        row["count"] += 1
        branch_row = branch_stats.setdefault((unit, gate, in_channel), {"count": 0, "max": None, "sum": 0.0})
        branch_row["count"] += 1
        reach = 0.0
        far_kind = None
        for kind in measured:
            if kind == "flop":
                if not flop_places.get(gate):
                    continue
                distance = min(abs(x - px) + abs(y - py) for px, py in flop_places[gate])
                row["flops"] += 1
                branch_row["max"] = max(branch_row["max"] or 0.0, distance)
                branch_row["sum"] += distance
                if not in_channel:
                    worst_flop[gate] = max(worst_flop[gate], distance)
            else:
                distance = min(abs(x - px) + abs(y - py) for px, py in places[kind])
            row["max"][kind] = max(row["max"].get(kind, 0.0), distance)
            row["sum"][kind] = row["sum"].get(kind, 0.0) + distance
            if distance > reach:
                reach = distance
                far_kind = f"flop ({branch_name(gate)} branch)" if kind == "flop" else kind
        if in_channel:
            worst_channel = max(worst_channel, reach)
            channel_reach.append((reach, unit, inst, x, y, far_kind))
        else:
            worst = max(worst, reach)
            if reach > REACH_LIMIT:
                too_far.append((reach, unit, inst, far_kind))
    for reach, unit, inst, kind in sorted(too_far, reverse=True):
        report.finding("reach", f"{inst} ({unit}) is {reach:.1f} um from the nearest {kind} spare, over {REACH_LIMIT:.1f} um")
    in_channels = sum(1 for register in registers if register[4])
    served_gates = flop_gates + [gate for gate in branch_gates[len(flop_gates):] if flop_places[gate]]
    free_registers = [register for register in registers if register[5] is not None and register[5] not in served_gates]
    say(f"{len(registers)} registers in the control units, {in_channels} of them in channels, "
        f"{outside_units} outside the units")
    say(f"reach outside the channels at most {worst:.1f} um (limit {REACH_LIMIT:.1f} um), "
        f"in the channels at most {worst_channel:.1f} um")
    say("flop reach on the own branch outside the channels at most "
        + ", ".join(f"{worst_flop[gate]:.1f} um ({branch_name(gate)})" if flop_places[gate] else f"none ({branch_name(gate)})"
                    for gate in branch_gates))
    for gate in sorted({register[5] for register in free_registers}):
        members = [register for register in free_registers if register[5] == gate]
        units_of = sorted({register[0] for register in members})
        say(f"{len(members)} registers ({', '.join(units_of)}) are on the branch of {gate}, which no spare flop serves")

    # Check the always-on branch's flops against its registers
    # Such a flop clocks while the unit idles, so each must serve a register of the branch.
    always_on = []
    always_on_flops = []
    always_on_reach = 0.0
    if args.free_gate:
        always_on = [register for register in registers if register[5] == args.free_gate]
        always_on_flops = sorted(inst for inst, gate in flop_branch.items() if gate == args.free_gate)
        flop_centres = {inst: centre(inst) for inst in always_on_flops}
        if always_on and not always_on_flops:
            report.finding("free", f"no spare flop is on the branch of {args.free_gate}, which clocks {len(always_on)} registers")
        for unit, inst, x, y, in_channel, gate in always_on if always_on_flops else []:
            distance = min(abs(x - px) + abs(y - py) for px, py in flop_centres.values())
            always_on_reach = max(always_on_reach, distance)
            if distance > REACH_LIMIT:
                report.finding("free", f"{inst} ({unit}) on the branch of {args.free_gate} is {distance:.1f} um from the "
                               f"nearest spare flop there, over {REACH_LIMIT:.1f} um")
        for inst, (px, py) in flop_centres.items():
            distance = min((abs(x - px) + abs(y - py) for unit, name, x, y, in_channel, gate in always_on), default=None)
            if distance is None or distance > REACH_LIMIT:
                report.finding("free", f"{inst} is on the branch of {args.free_gate}, which runs at idle, but "
                               + (f"{distance:.1f} um from its nearest register there, over {REACH_LIMIT:.1f} um"
                                  if distance is not None else "the branch clocks no register of the units"))
        say(f"{len(always_on_flops)} spare flops on the always-on branch of {args.free_gate} ({' '.join(always_on_flops)}), "
            f"at most {always_on_reach:.1f} um from its {len(always_on)} registers")

    # Measure each cluster's box and the logic cells in it and in its ring
    ring_x = int(round(settings["ring_x"] * units))
    ring_y = int(round(settings["ring_y"] * units))
    logic_boxes = [(inst, dbu_box(inst)) for inst, entry in components.items()
                   if not inst.startswith("spare_") and not entry["master"].startswith(("fake",) + PHYSICAL)]
    footprints = {}
    for cluster, members in sorted(clusters.items()):
        member_boxes = [dbu_box(inst) for inst in members]
        x0 = min(b[0] for b in member_boxes)
        y0 = min(b[1] for b in member_boxes)
        x1 = max(b[2] for b in member_boxes)
        y1 = max(b[3] for b in member_boxes)
        inside = [inst for inst, b in logic_boxes if b[0] < x1 and x0 < b[2] and b[1] < y1 and y0 < b[3]]
        ring = [inst for inst, b in logic_boxes
                if b[0] < x1 + ring_x and x0 - ring_x < b[2] and b[1] < y1 + ring_y and y0 - ring_y < b[3]]
        footprints[cluster] = {"box": (x0 / units, y0 / units, x1 / units, y1 / units), "inside": inside, "ring": ring}
        for inst in inside:
            report.finding("cluster", f"{inst} ({master_of(inst)}) stands inside cluster {cluster}")
        if args.clear_rings:
            for inst in ring:
                if inst not in inside:
                    report.finding("ring", f"{inst} ({master_of(inst)}) stands in the ring of cluster {cluster}")
        say(f"cluster {cluster}: ({x0 / units:.3f}, {y0 / units:.3f}) to ({x1 / units:.3f}, {y1 / units:.3f}) um, "
            f"{len(inside)} logic cells inside, {len(ring)} in the ring box")
    in_clusters = sum(len(footprint["inside"]) for footprint in footprints.values())
    in_rings = sum(len(footprint["ring"]) for footprint in footprints.values())
    say(f"{in_clusters} logic cells inside the clusters and {in_rings} in the ring boxes, "
        f"{design['hard']} hard placement blockages")

    # Bound the reach of each register in a channel or over a macro that is beyond the limit
    # Each kind's cells may stand where the clusters' own layouts allow, so a
    # register that no such place brings within the limit is listed with the
    # nearest one, and any other is a finding.
    beyond = []
    if args.channel_reach:
        geometry = spare_geometry(design, macros, settings, {inst: kind_of(spare["kind"]) for inst, spare in spares.items()})

        def register_place(x, y):
            for index, (x0, y0, x1, y1) in enumerate(design["soft"]):
                if x0 / units <= x <= x1 / units and y0 / units <= y <= y1 / units:
                    return f"in bank channel {index + 1}"
            for index, (x0, y0, x1, y1) in enumerate(geometry["channels"]):
                if x0 <= x <= x1 and y0 <= y <= y1:
                    return f"in a mouth of bank channel {index + 1}"
            for name, (x0, y0, x1, y1) in geometry["macros"]:
                if x0 <= x <= x1 and y0 <= y <= y1:
                    return f"over macro {name}"
            return "in a channel"

        for reach, unit, inst, x, y, kind in sorted(channel_reach, reverse=True):
            if reach <= REACH_LIMIT:
                continue
            where = register_place(x, y)
            limit, limit_kind, point = least_reach(x, y, measured, geometry["places"])
            if point is None:
                reason = "no cluster may stand anywhere in the core"
            else:
                reason = (f"no {limit_kind} spare may stand nearer than {limit:.1f} um, at ({point[0]:.1f}, {point[1]:.1f}), "
                          f"since the bank channels with their {mouth:.1f} um mouths, the macros with their "
                          f"{settings['macro_clearance']:.1f} um clearance and the core margin cover every nearer place")
            if limit > REACH_LIMIT:
                beyond.append((inst, unit, where, x, y, reach, kind, limit, reason))
                say(f"beyond reach: {inst} ({unit}) {where} at ({x:.1f}, {y:.1f}) is {reach:.1f} um from the nearest {kind} "
                    f"spare; {reason}")
            else:
                report.finding("channel", f"{inst} ({unit}) {where} at ({x:.1f}, {y:.1f}) is {reach:.1f} um from the nearest "
                               f"{kind} spare, over {REACH_LIMIT:.1f} um, though every kind may stand within {limit:.1f} um")
        within = sum(1 for reach, *rest in channel_reach if reach <= REACH_LIMIT)
        say(f"{len(channel_reach)} registers in the channels or over the macros: {within} within {REACH_LIMIT:.0f} um, "
            f"{len(beyond)} beyond reach of any place where a spare may stand")

    # Count the clusters near each unit and the lanes
    def cluster_centre(cluster):
        x0, y0, x1, y1 = footprints[cluster]["box"]
        return (x0 + x1) / 2.0, (y0 + y1) / 2.0

    def centroid(selected):
        points = [(register[2], register[3]) for register in registers if register[0] in selected and not register[4]]
        if not points:
            return None
        return sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)

    def clusters_near(point):
        return [cluster for cluster in sorted(footprints)
                if abs(cluster_centre(cluster)[0] - point[0]) + abs(cluster_centre(cluster)[1] - point[1]) <= REACH_LIMIT]

    unit_names = [name for name, pattern, exclude in settings["units"]]
    near_units = {}
    for name in unit_names:
        point = centroid({name})
        if point is not None:
            near_units[name] = (point, clusters_near(point))
    say("clusters within {:.0f} um of each unit's centre: ".format(REACH_LIMIT)
        + ", ".join(f"{name} {len(near[1])}" for name, near in near_units.items()))
    lanes = [name for name in unit_names if re.match(r"lane\d+$", name)]
    lane_point = centroid(set(lanes)) if lanes else None
    lane_clusters = clusters_near(lane_point) if lane_point else []
    lane_kinds = {kind: sum(1 for cluster in lane_clusters for inst in clusters[cluster] if spares[inst]["kind"] == kind)
                  for kind in kinds}
    lane_gates = sorted({register[5] for register in registers if register[0] in lanes and register[5] in flop_gates})
    for gate in lane_gates:
        lane_kinds[f"flop ({branch_name(gate)})"] = sum(1 for cluster in lane_clusters for inst in clusters[cluster]
                                                       if spares[inst]["kind"] == "flop" and flop_branch.get(inst) == gate)
    if lanes and lane_point is None:
        report.finding("reach", f"no register of {', '.join(lanes)} stands outside the channels, so the lanes have no centre")
    elif lanes:
        say(f"{len(lane_clusters)} clusters within {REACH_LIMIT:.0f} um of the centre of {', '.join(lanes)} "
            f"({lane_point[0]:.1f}, {lane_point[1]:.1f}): " + ", ".join(f"{count} {kind}" for kind, count in lane_kinds.items()))
        short = [kind for kind, count in lane_kinds.items() if count < len(lanes)]
        if short:
            report.notes.append(f"fewer than {len(lanes)} cells near the lanes' centre of: {', '.join(short)}")

    # Count the registers with a small counter's XOR2 within reach
    xor_places = places.get("xor2", [])
    xor_share = {}
    for name in unit_names:
        members = [register for register in registers if register[0] == name and not register[4]]
        if not members:
            continue
        served = sum(1 for register in members
                     if sum(1 for px, py in xor_places if abs(register[2] - px) + abs(register[3] - py) <= REACH_LIMIT)
                     >= XOR_COUNTER)
        xor_share[name] = (served, len(members))
    say(f"registers with {XOR_COUNTER} XOR2 within {REACH_LIMIT:.0f} um: "
        + ", ".join(f"{name} {100.0 * served / count:.0f}%" for name, (served, count) in xor_share.items()))

    # Add up the area and the share of the cells
    logic_cells = 0
    logic_area = 0.0
    for inst, entry in components.items():
        master = entry["master"]
        if inst.startswith("spare_") or master.startswith(("fake",) + PHYSICAL):
            continue
        width, height = size(master)
        logic_cells += 1
        logic_area += width * height
    spare_area = {inst: size(master_of(inst))[0] * size(master_of(inst))[1] for inst in spares}
    total_area = sum(spare_area.values())
    synth = None
    if args.synth_netlist:
        synth = read_netlist(args.synth_netlist, macros)
        say(f"read {args.synth_netlist}: {synth[0]} cells, {synth[1]:.1f} um2")
    elif args.synth_cells:
        synth = (args.synth_cells, None)

    # Count the spares left after the fix
    left_kinds = {}
    if fix is not None:
        for kind in kinds + ["tielo", "tiehi"]:
            members = [inst for inst in spares if spares[inst]["kind"] == kind]
            left_kinds[kind] = (len(members), sum(1 for inst in members if inst in used))
        for inst in sorted(used):
            say(f"used {inst} ({spares[inst]['kind']}): "
                + " ".join(f"{pin}={net}" for pin, net in sorted(pins_of.get(inst, {}).items())))
        say(f"{len(spares) - len(used)} spares left of {len(spares)}, by kind: "
            + ", ".join(f"{total - taken} {kind}" for kind, (total, taken) in left_kinds.items()))
        short = {cluster: sum(1 for inst in members if inst not in used) for cluster, members in clusters.items()
                 if any(inst in used for inst in members)}
        say("left by cluster: " + ", ".join(f"{cluster} {count} of {len(clusters[cluster])}" for cluster, count in sorted(short.items()))
            + f", the other {len(clusters) - len(short)} clusters whole")

    # Write the report
    figures = [("spare_cells", len(spares)), ("spare_clusters", len(clusters)), ("spare_area_um2", f"{total_area:.2f}"),
               ("logic_cells", logic_cells), ("logic_area_um2", f"{logic_area:.2f}"),
               ("spare_share_cells_pct", f"{100.0 * len(spares) / max(logic_cells, 1):.2f}"),
               ("spare_share_area_pct", f"{100.0 * total_area / max(logic_area, 1e-9):.2f}")]
    if args.share_range and not synth:
        report.finding("share", "no synthesized cell count to hold the share to")
    if synth:
        figures += [("synth_cells", synth[0]), ("spare_share_synth_cells_pct", f"{100.0 * len(spares) / synth[0]:.2f}")]
        share = 100.0 * len(spares) / synth[0]
        if args.share_range and not args.share_range[0] <= share <= args.share_range[1]:
            report.finding("share", f"{len(spares)} spares are {share:.2f}% of {synth[0]} synthesized cells, "
                           f"outside {args.share_range[0]:g} to {args.share_range[1]:g}%")
        if synth[1]:
            figures += [("synth_area_um2", f"{synth[1]:.2f}"),
                        ("spare_share_synth_area_pct", f"{100.0 * total_area / synth[1]:.2f}")]
    figures += [("registers", len(registers)), ("registers_in_channels", in_channels),
                ("spare_reach_max_um", f"{worst:.2f}"), ("spare_reach_channel_max_um", f"{worst_channel:.2f}"),
                ("spare_reach_limit_um", f"{REACH_LIMIT:.1f}"),
                ("spare_flop_reach_max_um", f"{max(worst_flop.values(), default=0.0):.2f}")]
    figures += [(f"spare_flop_reach_max_um_{branch_name(gate)}", f"{worst_flop[gate]:.2f}" if flop_places[gate] else "none")
                for gate in branch_gates]
    figures += [("registers_free_branch", len(free_registers)),
                ("spare_logic_in_clusters", in_clusters), ("spare_logic_in_rings", in_rings),
                ("spare_ring_blockages", design["hard"]),
                ("spare_clusters_near_lanes", len(lane_clusters)),
                ("spare_lane_kind_min", min(lane_kinds.values(), default=0))]
    if fix is not None:
        figures += [("spare_used", len(used)), ("spare_left", len(spares) - len(used))]
    if xor_share:
        figures.append(("spare_xor_counter_share_min_pct",
                        f"{min(100.0 * served / count for served, count in xor_share.values()):.1f}"))
    if args.free_gate:
        figures += [("registers_free_gate", len(always_on)), ("spare_free_flops", len(always_on_flops)),
                    ("spare_free_reach_max_um", f"{always_on_reach:.2f}")]
    if args.channel_reach:
        figures += [("registers_in_channels_within_reach", within), ("registers_in_channels_beyond_reach", len(beyond))]

    report.write(f"Spare cells of {args.def_file}")
    report.write(f"Reference layout {args.reference}, chains {args.chains}")
    report.write()
    report.write("Spares by kind")
    rows = []
    masters = {kind: master for kind, master, count in recipe}
    masters.update(tielo=settings["tie_low"], tiehi=settings["tie_high"])
    for kind in kinds + ["tielo", "tiehi"]:
        members = [inst for inst in spares if spares[inst]["kind"] == kind]
        rows.append([kind, masters[kind], len(members), f"{sum(spare_area[inst] for inst in members):.3f}"])
    rows.append(["total", "", len(spares), f"{total_area:.3f}"])
    report.table(["kind", "master", "cells", "area_um2"], rows)

    report.write("Spares by cluster (centre of the cells' bounding box, branches of flop 0, 1, ...)")
    rows = []
    for cluster, members in sorted(clusters.items()):
        x, y = cluster_centre(cluster)
        flops = sorted((inst for inst in members if spares[inst]["kind"] == "flop"), key=lambda name: int(name.rsplit("_", 1)[1]))
        branches = [branch_name(flop_branch[inst]) if flop_branch.get(inst) else "-" for inst in flops]
        rows.append([cluster, f"{x:.2f}", f"{y:.2f}", len(members), f"{sum(spare_area[inst] for inst in members):.3f}",
                     ",".join(branches) or "-"])
    report.table(["cluster", "x_um", "y_um", "cells", "area_um2", "branches"], rows)

    if fix is not None:
        report.write(f"Pins of the list {args.fix}")
        rows = [[inst, pin, net or "-", pins_of.get(inst, {}).get(pin) or "-",
                 "ok" if inst in components and pins_of.get(inst, {}).get(pin) == net else "FAIL"]
                for inst, pin, net in fix]
        report.table(["instance", "pin", "listed", "found", "result"], rows)

        report.write("Used spares and the nets of their pins")
        rows = [[inst, spares[inst]["kind"], master_of(inst),
                 " ".join(f"{pin}={net}" for pin, net in sorted(pins_of.get(inst, {}).items()))] for inst in sorted(used)]
        report.table(["spare", "kind", "master", "pins"], rows)

        report.write("Spares left by kind")
        rows = [[kind, masters[kind], left_kinds[kind][0], left_kinds[kind][1], left_kinds[kind][0] - left_kinds[kind][1]]
                for kind in kinds + ["tielo", "tiehi"]]
        rows.append(["total", "", len(spares), len(used), len(spares) - len(used)])
        report.table(["kind", "master", "cells", "used", "left"], rows)

        report.write("Spares left by cluster")
        rows = [[cluster, len(members), sum(1 for inst in members if inst in used),
                 sum(1 for inst in members if inst not in used)] for cluster, members in sorted(clusters.items())]
        report.table(["cluster", "cells", "used", "left"], rows)

    report.write(f"Cluster boxes in um, and logic cells (not fill, decap or tap) overlapping the box and the ring box "
                 f"(the box grown by {settings['ring_x']:.2f} um in x and {settings['ring_y']:.2f} um in y)")
    rows = []
    for cluster, footprint in sorted(footprints.items()):
        x0, y0, x1, y1 = footprint["box"]
        rows.append([cluster, f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}", len(footprint["inside"]),
                     len(footprint["ring"]), " ".join(footprint["ring"][:4]) + (" ..." if len(footprint["ring"]) > 4 else "")])
    rows.append(["total", "", "", "", "", in_clusters, in_rings, ""])
    report.table(["cluster", "x0", "y0", "x1", "y1", "in_box", "in_ring_box", "ring_cells"], rows)
    report.write(f"The layout holds {design['hard']} hard placement blockages.")
    report.write()

    report.write("Share of the cells (logic: standard cells less fill, decaps, taps and spares)")
    rows = [["layout logic", logic_cells, f"{100.0 * len(spares) / max(logic_cells, 1):.2f}",
             f"{logic_area:.1f}", f"{100.0 * total_area / max(logic_area, 1e-9):.2f}"]]
    if synth:
        rows.append(["synthesized", synth[0], f"{100.0 * len(spares) / synth[0]:.2f}",
                     f"{synth[1]:.1f}" if synth[1] else "-",
                     f"{100.0 * total_area / synth[1]:.2f}" if synth[1] else "-"])
    report.table(["against", "cells", "spare_cells_pct", "area_um2", "spare_area_pct"], rows)

    report.write(f"Reach in um, register centre to the nearest spare centre of each kind, max/mean "
                 f"(limit {REACH_LIMIT:.1f} um outside the channels, flops on the register's own branch)")
    rows = []
    for name, pattern, exclude in settings["units"]:
        for in_channel in (False, True):
            row = stats.get((name, in_channel))
            if row is None:
                continue
            if in_channel:
                cells = [f"{row['max'][kind]:.1f}" if kind in row["max"] else "-" for kind in reach_kinds]
                rows.append([f"{name} (channel)", row["count"]] + cells)
            else:
                counted = {kind: row["flops"] if kind == "flop" else row["count"] for kind in reach_kinds}
                cells = [f"{row['max'][kind]:.1f}/{row['sum'][kind] / counted[kind]:.1f}" if kind in row["max"] else "-"
                         for kind in reach_kinds]
                rows.append([name, row["count"]] + cells)
    report.table(["unit", "registers"] + reach_kinds, rows)

    report.write("Flop reach in um by clock branch, register centre to the nearest spare flop on the same branch, max/mean")
    rows = []
    for name in unit_names:
        for (unit, gate, in_channel), row in sorted(branch_stats.items(), key=lambda item: (item[0][2], str(item[0][1]))):
            if unit != name:
                continue
            where = f"{name} (channel)" if in_channel else name
            if gate not in branch_gates:
                rows.append([where, branch_name(gate) if gate else "untraced", row["count"], "no spare flop"])
            else:
                rows.append([where, branch_name(gate), row["count"], f"{row['max']:.1f}/{row['sum'] / row['count']:.1f}"
                             if row["max"] is not None else "-"])
    report.table(["unit", "branch", "registers", "flop"], rows)
    report.write("Spare flops by branch: " + ", ".join(f"{branch_counts[gate]} on {gate}" for gate in branch_gates) + ".")
    if free_registers:
        report.write(f"{len(free_registers)} registers stand on other clock branches, which no spare flop serves: "
                     + ", ".join(register[1] for register in free_registers[:10]) + ("..." if len(free_registers) > 10 else "."))
    report.write()

    report.write(f"Clusters within {REACH_LIMIT:.0f} um of each unit's register centre (outside the channels), "
                 f"and the registers with {XOR_COUNTER} XOR2 within {REACH_LIMIT:.0f} um")
    rows = []
    for name, (point, near) in near_units.items():
        served, count = xor_share.get(name, (0, 0))
        rows.append([name, f"{point[0]:.1f}", f"{point[1]:.1f}", len(near), " ".join(near),
                     f"{served}/{count}", f"{100.0 * served / max(count, 1):.1f}"])
    report.table(["unit", "x_um", "y_um", "clusters", "names", "xor_counter", "xor_counter_pct"], rows)
    if lane_point:
        report.write(f"Spares in the {len(lane_clusters)} clusters within {REACH_LIMIT:.0f} um of the centre of "
                     f"{', '.join(lanes)} ({lane_point[0]:.1f}, {lane_point[1]:.1f}): {' '.join(lane_clusters)}")
        report.table(["kind", "cells"], [[kind, count] for kind, count in lane_kinds.items()])
    if outside_units:
        report.write(f"{outside_units} registers belong to no control unit and are not measured.")
        report.write()
    report.write(f"Channels ({len(channels)}, in um)")
    for x0, y0, x1, y1 in channels:
        report.write(f"  x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}")
    report.write()
    if args.channel_reach:
        report.write(f"Registers in the bank channels, their mouths or over the macros that no place where a spare may "
                     f"stand brings within {REACH_LIMIT:.0f} um (the least possible reach counts every place where a "
                     f"cluster of this layout, with its ring, clears the channels and their mouths, the macros' "
                     f"{settings['macro_clearance']:.1f} um clearance and the core margin)")
        rows = [[inst, unit, where, f"{x:.1f}", f"{y:.1f}", f"{reach:.1f}", kind, f"{limit:.1f}"]
                for inst, unit, where, x, y, reach, kind, limit, reason in beyond]
        report.table(["register", "unit", "where", "x_um", "y_um", "reach_um", "farthest_kind", "least_possible_um"],
                     rows or [["none"] + [""] * 7])

    checks = ["recipe", "input", "clock", "branch", "scan_enable", "scan_in", "chain", "output", "tie", "place", "cluster",
              "reach", "lef"]
    if fix is not None:
        checks += ["fix", "used"]
    checks += (["free"] if args.free_gate else []) + (["channel"] if args.channel_reach else []) \
        + (["ring"] if args.clear_rings else [])
    counts = {check: 0 for check in checks}
    for check, text in report.findings:
        counts[check] = counts.get(check, 0) + 1
    report.write("Checks")
    report.table(["check", "findings"], [[check, counts[check]] for check in counts])
    if report.notes:
        report.write("Notes")
        for text in report.notes:
            report.write(f"  {text}")
        report.write()
    return figures, counts


def main():
    parser = argparse.ArgumentParser(description="Spare cell report")
    parser.add_argument("--def", dest="def_file", required=True, help="layout to check")
    parser.add_argument("--reference", required=True, help="placed layout that fixed the spares")
    parser.add_argument("--chains", required=True, help="scan chain order")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--recipe", required=True, help="layout script that holds spare_recipe")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--synth-netlist", help="synthesized netlist, for the share")
    parser.add_argument("--synth-cells", type=int, help="synthesized cell count, for the share")
    parser.add_argument("--fix", help="a fix's list of connections (INSTANCE PIN NET), whose spares are used")
    parser.add_argument("--free-gate", help="clock gate of the always-on branch, whose spare flops must serve its registers")
    parser.add_argument("--channel-reach", action="store_true",
                        help="make reach beyond the limit in a channel a finding, unless no allowed place is within it")
    parser.add_argument("--clear-rings", action="store_true", help="make a logic cell in a cluster's ring a finding")
    parser.add_argument("--share-range", nargs=2, type=float, metavar=("LEAST", "MOST"),
                        help="share of the synthesized cells, in percent, that the spares must keep within")
    parser.add_argument("--through-gates", help="clock gates, by a pattern of their names, that stand inside a branch "
                        "and whose registers count for the branch of the gate in front of them")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = Report()
    figures = []
    counts = {}
    try:
        figures, counts = run(args, report)
    except InputError as error:
        report.finding("input_files", f"cannot run: {error}")
    except Exception as error:
        report.finding("input_files", f"cannot run: {type(error).__name__}: {error}")

    shown = {}
    for check, text in report.findings:
        shown[check] = shown.get(check, 0) + 1
        if shown[check] <= 40:
            say(f"FAIL  {check}: {text}")
    for check, count in shown.items():
        if count > 40:
            say(f"FAIL  {check}: {count - 40} more in report.txt")
    for check, count in counts.items():
        if count == 0:
            say(f"pass  {check}")
    for text in report.notes[:10]:
        say(f"note  {text}")

    report.write("Findings")
    for check, text in report.findings:
        report.write(f"  FAIL  {check}: {text}")
    if not report.findings:
        report.write("  none")
    with open(os.path.join(args.out, "report.txt"), "w") as out:
        out.write("\n".join(report.lines) + "\n")
    figures.append(("findings", len(report.findings)))
    with open(os.path.join(args.out, "figures.txt"), "w") as out:
        out.writelines(f"{key} {value}\n" for key, value in figures)
    for key, value in figures:
        if key.startswith(("spare_", "registers")):
            say(f"{key} {value}")
    say(f"wrote {args.out}/report.txt and figures.txt in {time.time() - START:.1f} s")

    if report.findings:
        say(f"FAIL ({len(report.findings)} findings)")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
