# Spare cell picture

import glob
import re

import pya

GROUPS = [
    ("flop", "flops", 0xd62728, ("flop",)),
    ("invbuf", "inverters and buffers", 0x1f77b4, ("inv", "buf")),
    ("nandnor", "NAND and NOR", 0x2ca02c, ("nand2", "nor2")),
    ("andor", "AND and OR", 0xff7f0e, ("and2", "or2")),
    ("complex", "AOI, OAI and AO", 0x9467bd, ("aoi21", "oai21", "ao22", "ao32")),
    ("xor", "XOR", 0x17becf, ("xor2",)),
    ("tie", "tie cells", 0x8c564b, ("tielo", "tiehi")),
]
SPARE = re.compile(r"spare_c(\d\d)_([a-z0-9]+?)(_\d+)?$")

# Read the channel mouth and the ring from the layout flow's spare script
settings = {}
for line in open(globals().get("spares_tcl", "flow/spares.tcl")):
    words = line.split()
    if len(words) >= 3 and words[0] == "set" and words[1] in ("spare_channel_mouth", "spare_ring_x", "spare_ring_y"):
        settings[words[1]] = float(words[2])
for name in ("spare_channel_mouth", "spare_ring_x", "spare_ring_y"):
    if name not in settings:
        raise SystemExit(f"picture: no {name} in the spare script")
mouth = settings["spare_channel_mouth"]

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

# Read the die, the soft blockages and the placed components
# Only the soft blockages are drawn as channels, because the hard ones are the clusters' rings.
units = 1000.0
die = None
components = []
soft = []
hard = 0
section = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(n) for n in re.findall(r"-?\d+", line)]
        die = [n / units for n in numbers]
    elif line.startswith(("COMPONENTS", "BLOCKAGES")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "BLOCKAGES" and "PLACEMENT" in line and "SOFT" in line:
        soft.append([float(n) / units for n in re.findall(r"-?\d+", line)])
    elif section == "BLOCKAGES" and "PLACEMENT" in line:
        hard += 1
    elif section == "COMPONENTS" and line.strip().startswith("- "):
        match = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            components.append((match.group(1), match.group(2), float(match.group(4)) / units, float(match.group(5)) / units))

# Sort the components onto layers, the spares by group
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
kinds = ["die", "channel", "macro", "cell", "cluster"] + [group[0] for group in GROUPS] + ["legend"]
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
group_of = {kind: group[0] for group in GROUPS for kind in group[3]}
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for x0, y0, x1, y1 in soft:
    top.shapes(layers["channel"]).insert(pya.DBox(x0, max(y0 - mouth, die[1]), x1, min(y1 + mouth, die[3])))
counts = {kind: 0 for kind in kinds}
clusters = {}
for name, master, x, y in components:
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = sizes[master]
    spare = SPARE.match(name)
    if master.startswith("fake"):
        kind = "macro"
    elif spare and spare.group(2) in group_of:
        kind = group_of[spare.group(2)]
        clusters[spare.group(1)] = clusters.get(spare.group(1), pya.DBox()) + pya.DBox(x, y, x + width, y + height)
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
    counts[kind] += 1
for box in clusters.values():
    top.shapes(layers["cluster"]).insert(box.enlarged(settings["spare_ring_x"], settings["spare_ring_y"]))

# Add a legend to the right of the die
legend_x = die[2] + 6.0
row = 0
for kind, label in [(group[0], group[1]) for group in GROUPS] + [("cluster", "cluster ring"), ("channel", "channel and mouths"),
                                                                 ("macro", "macro")]:
    y = die[3] - 8.0 - row * 9.0
    top.shapes(layers[kind]).insert(pya.DBox(legend_x, y, legend_x + 5.0, y + 5.0))
    top.shapes(layers["legend"]).insert(pya.DText(label, legend_x + 8.0, y + 0.5))
    row += 1
spares = sum(counts[group[0]] for group in GROUPS)
print(f"picture: {counts['macro']} macros, {counts['cell']} other cells, {spares} spares in {len(clusters)} clusters, "
      f"{len(soft)} channels, {hard} hard placement blockages not drawn")
print("picture: " + ", ".join(f"{counts[group[0]]} {group[1]}" for group in GROUPS))

# Draw and save
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = {"die": (0x000000, 0xffffff, 0, 1), "channel": (0x808080, 0xb0b0b0, 5, 1), "macro": (0x6c8ebf, 0xdae4f0, 0, 1),
          "cell": (0xe0e0e0, 0xeeeeee, 0, 1), "cluster": (0x000000, 0xffffff, 1, 1), "legend": (0x000000, 0x000000, 0, 1)}
for group in GROUPS:
    styles[group[0]] = (group[2], group[2], 0, 1)
for kind in kinds:
    frame, fill, dither, width = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind) + 1}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width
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
