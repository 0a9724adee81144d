# ECO picture, of ECO 1 and of release 2.3's ECO
# Usage: klayout -zz -r flow/picture_eco1.py -rd def_file=DEF -rd lef_dir=DIR -rd png=PNG [-rd new_prefix=PREFIX]
# Draws the macros, the released cells and the ECO's new cells from the final
# DEF, so that the new cells stand out. Fill and taps are left out. The new
# cells are those whose names start with PREFIX (ECO 1's by default).

import glob
import re

import pya

if "new_prefix" not in globals():
    new_prefix = None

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

# Sort the components onto layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "cell", "new"], 1)}
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
counts = {"macro": 0, "cell": 0, "new": 0}
for name, master, x, y in components:
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = sizes[master]
    if master.startswith("fake"):
        kind = "macro"
    elif (new_prefix and name.startswith(new_prefix) and "_fill_" not in name) or \
            (not new_prefix and (name.startswith("eco1_cell") or "line_count" in name)):
        kind = "new"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
    counts[kind] += 1
print(f"picture: {counts['macro']} macros, {counts['cell']} released cells, {counts['new']} new cells")

# Draw and save
view = pya.LayoutView()
view.show_layout(layout, False)
colours = {"die": 0x000000, "macro": 0x6c8ebf, "cell": 0xc8c8c8, "new": 0xe00000}
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    properties.fill_color = 0xffffff if kind == "die" else colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 3 if kind == "new" else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 540)
print(f"picture: wrote {png}")
