# ECO 2 picture

import glob
import os
import re

import pya

TARGETS = ("_38704_", "_26491_")
CLUSTER = "c16"
SPARE = re.compile(r"spare_(c\d\d)_([a-z0-9]+?)(_\d+)?$")
WIRE_WIDTH = 0.12
VIA_SIZE = 0.16
zoom_png = globals().get("zoom_png", re.sub(r"\.png$", "", png) + "_c16.png")

# Read the fix's list and the nets file
listed_cells = set()
touched = []
for line in open(fix):
    words = line.split("#", 1)[0].split()
    if len(words) == 3:
        listed_cells.add(words[0])
        if words[2] != "-":
            touched.append(words[2])
if globals().get("nets"):
    if not os.path.isfile(nets):
        raise SystemExit(f"picture: missing {nets}")
    for line in open(nets):
        name = line.split("#", 1)[0].strip()
        if name:
            touched.append(name)
touched = list(dict.fromkeys(touched))
if not touched:
    raise SystemExit(f"picture: no nets in {fix}")

# Read cell sizes from the kit's LEF files
sizes = {}
for path in glob.glob(lef_dir + "/*.lef"):
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die, the placed components and the touched nets' pins and wires
units = 1000.0
die = None
components = {}
connections = {net: [] for net in touched}
wires = {net: [] for net in touched}
vias = {net: [] for net in touched}
section = None
net = None
statement = []


def add_wiring(name, words):
    layer = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) >= 2 and layer:
                x = last[0] if values[0] == "*" and last else float(values[0]) / units
                y = last[1] if values[1] == "*" and last else float(values[1]) / units
                if last is not None and (x, y) != last:
                    wires[name].append((layer, last, (x, y)))
                last = (x, y)
            index = close + 1
            continue
        if word == "RECT" and last is not None:
            values = [float(value) / units for value in words[index + 2:index + 6]]
            wires[name].append((layer, (last[0] + values[0], last[1] + values[1]), (last[0] + values[2], last[1] + values[3]),
                                "rect"))
            index += 7
            continue
        if re.match(r"[A-Za-z]", word) and last is not None and word not in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
            vias[name].append(last)
        index += 1


for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        die = [float(n) / units for n in re.findall(r"-?\d+", line)]
    elif line.startswith(("COMPONENTS ", "NETS ")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and line.strip().startswith("- "):
        match = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(6) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = float(match.group(4)) / units
            y = float(match.group(5)) / units
            components[match.group(1).replace("\\", "")] = (match.group(2), pya.DBox(x, y, x + width, y + height))
    elif section == "NETS":
        words = line.split()
        if net is None and len(words) >= 2 and words[0] == "-":
            name = words[1].replace("\\", "")
            net = name if name in connections else ""
            statement = []
        if net:
            statement.extend(words)
        if line.rstrip().endswith(";"):
            if net:
                head = statement[:statement.index("+")] if "+" in statement else statement
                connections[net] = [(head[i + 1].replace("\\", ""), head[i + 2]) for i in range(2, len(head) - 3) if head[i] == "("
                                    and head[i + 3] == ")" and head[i + 1] != "PIN"]
                add_wiring(net, statement)
            net = None
if die is None:
    raise SystemExit(f"picture: no DIEAREA in {def_file}")
missing = [name for name in list(listed_cells) + list(TARGETS) if name not in components]
if missing:
    raise SystemExit(f"picture: {def_file} places none of {' '.join(missing)}")

# Sort the components onto layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco2")
kinds = ["die", "macro", "cell", "cluster", "spare", "net_cell", "used", "target", "wire", "via", "flyline", "label", "legend"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
net_cells = {inst for pins in connections.values() for inst, pin in pins}
counts = {kind: 0 for kind in kinds}
clusters = {}
for name, (master, box) in components.items():
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    spare = SPARE.match(name)
    if master.startswith("fake"):
        kind = "macro"
    elif name in listed_cells and spare:
        kind = "used"
    elif name in TARGETS:
        kind = "target"
    elif spare:
        kind = "spare"
    elif name in net_cells:
        kind = "net_cell"
    else:
        kind = "cell"
    if spare:
        clusters[spare.group(1)] = clusters.get(spare.group(1), pya.DBox()) + box
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1
for box in clusters.values():
    top.shapes(layers["cluster"]).insert(box.enlarged(1.0, 1.0))

# Label the listed cells, the spares in steps above their cluster
for step, name in enumerate(sorted((name for name in listed_cells if SPARE.match(name)), key=lambda name: components[name][1].left)):
    box = components[name][1]
    top.shapes(layers["label"]).insert(pya.DText(name.replace("spare_", ""), box.left, clusters[SPARE.match(name).group(1)].top
                                                 + 0.3 + 0.7 * step))
for name in sorted(listed_cells - {name for name in listed_cells if SPARE.match(name)}):
    box = components[name][1]
    top.shapes(layers["label"]).insert(pya.DText(name, box.left, box.top + 0.2))

# Draw the wires, or a flyline from the driver's side where a net has none
segments = 0
unrouted = []
for name in touched:
    for wire in wires[name]:
        if len(wire) == 4:
            top.shapes(layers["wire"]).insert(pya.DBox(wire[1][0], wire[1][1], wire[2][0], wire[2][1]))
        else:
            top.shapes(layers["wire"]).insert(pya.DPath([pya.DPoint(*wire[1]), pya.DPoint(*wire[2])], WIRE_WIDTH))
            segments += 1
    for x, y in vias[name]:
        top.shapes(layers["via"]).insert(pya.DBox(x - VIA_SIZE / 2, y - VIA_SIZE / 2, x + VIA_SIZE / 2, y + VIA_SIZE / 2))
    if not wires[name] and len(connections[name]) > 1:
        unrouted.append(name)
        centres = [components[inst][1].center() for inst, pin in connections[name] if inst in components]
        for centre in centres[1:]:
            top.shapes(layers["flyline"]).insert(pya.DPath([centres[0], centre], WIRE_WIDTH))
print(f"picture: {counts['macro']} macros, {counts['cell']} other cells, {counts['spare'] + counts['used']} spares in "
      f"{len(clusters)} clusters, {counts['used']} used, targets {' '.join(TARGETS)}")
print(f"picture: {len(touched)} touched nets, {segments} wire segments, {sum(len(v) for v in vias.values())} vias, "
      f"{len(unrouted)} without wires" + (f" ({' '.join(unrouted)})" if unrouted else ""))

# Add a legend to the right of the die
legend_x = die[2] + 6.0
for row, (kind, text) in enumerate([("used", "used spares"), ("spare", "other spares"), ("target", "walker and dispatch gates"),
                                    ("net_cell", "other cells on the nets"), ("wire", "wires of the touched nets"),
                                    ("flyline", "nets without wires"), ("cluster", "cluster"), ("macro", "macro")]):
    y = die[3] - 8.0 - row * 9.0
    top.shapes(layers[kind]).insert(pya.DBox(legend_x, y, legend_x + 5.0, y + 5.0))
    top.shapes(layers["legend"]).insert(pya.DText(text, legend_x + 8.0, y + 0.5))

# Draw and save the whole block, then the cluster and the path to the gates
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = {"die": (0x000000, 0xffffff, 0, 1), "macro": (0x6c8ebf, 0xdae4f0, 0, 1), "cell": (0xe4e4e4, 0xf0f0f0, 0, 1),
          "cluster": (0x000000, 0xffffff, 1, 1), "spare": (0x7fa7d0, 0xc6dbef, 0, 1), "net_cell": (0x2ca02c, 0x2ca02c, 0, 1),
          "used": (0xd62728, 0xd62728, 0, 2), "target": (0x9467bd, 0x9467bd, 0, 2), "wire": (0xff7f0e, 0xff7f0e, 0, 2),
          "via": (0x8c4a00, 0x8c4a00, 0, 1), "flyline": (0xe377c2, 0xe377c2, 0, 1), "label": (0x000000, 0x000000, 0, 1),
          "legend": (0x000000, 0x000000, 0, 1)}
for kind in kinds:
    frame, fill, dither, width = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
    properties.visible = kind != "label"
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "4")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 4.0, die[1] - 8.0, die[2] + 75.0, die[3] + 4.0))
view.save_image(png, 1400, 640)
print(f"picture: wrote {png}")

# Show the labels in the close view, which frames the cluster, the gates and the wires
focus = clusters.get(CLUSTER, pya.DBox())
for name in listed_cells | set(TARGETS) | net_cells:
    focus += components[name][1]
for name in touched:
    for wire in wires[name]:
        focus += pya.DBox(pya.DPoint(*wire[1]), pya.DPoint(*wire[2]))
focus = focus.enlarged(3.0, 3.0)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    if node.source.startswith(f"{kinds.index('label') + 1}/0"):
        node.visible = True
        view.set_layer_properties(iterator, node)
    iterator.next()
view.set_config("default-text-size", "0.5")
view.zoom_box(focus)
view.save_image(zoom_png, 1400, int(1400 * min(max(focus.height() / focus.width(), 0.4), 1.0)))
print(f"picture: wrote {zoom_png}, ({focus.left:.1f}, {focus.bottom:.1f}) to ({focus.right:.1f}, {focus.top:.1f}) um")
