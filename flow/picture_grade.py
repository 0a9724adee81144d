# SLVT picture of the grade
# Usage: klayout -zz -r flow/picture_grade.py -rd def_file=DEF -rd lef_dir=DIR -rd png=PNG

import glob
import re

import pya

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

# Read the die and the placed components
units = 1000.0
die = None
components = []
inside = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(n) for n in re.findall(r"-?\d+", line)]
        die = [n / units for n in numbers]
    elif line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        inside = False
    elif inside and line.strip().startswith("- "):
        match = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            components.append((match.group(1), match.group(2), float(match.group(4)) / units, float(match.group(5)) / units))

# Sort the components onto layers, SLVT cells apart
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("grade")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "cell", "slvt"], 1)}
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
counts = {"macro": 0, "cell": 0, "slvt": 0}
for name, master, x, y in components:
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = sizes[master]
    if master.startswith("fake"):
        kind = "macro"
    elif master.endswith("_SL"):
        kind = "slvt"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
    counts[kind] += 1
print(f"picture: {counts['macro']} macros, {counts['cell']} RVT and LVT cells, {counts['slvt']} SLVT cells")

# Draw and save
view = pya.LayoutView()
view.show_layout(layout, False)
colours = {"die": 0x000000, "macro": 0x6c8ebf, "cell": 0xc8c8c8, "slvt": 0xe00000}
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = 0xffffff if kind == "die" else colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 3 if kind == "slvt" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 540)
print(f"picture: wrote {png}")
