# GDS merge

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macro_masters = ["fakeram_256x64", "fakeram7_256x34", "fakeregfile_128x64"]
if os.environ.get("FLOW_MACROS"):
    macro_masters = os.environ["FLOW_MACROS"].split()


def fail(message):
    print("gds: " + message)
    sys.exit(1)


# Find the threshold flavours that the DEF places
with open(def_file) as stream:
    text = stream.read()
components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    fail("no COMPONENTS in " + def_file)
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.M))
used = sorted({m.rsplit("_", 1)[1] for m in masters if m.endswith(("_R", "_L", "_SL"))})
print("gds: %s components of %d masters, flavours %s" % (components.group(1), len(masters), " ".join(used)))
del text

# Give the reader every LEF by its full path
# The layer map's own LEF path counts from the DEF's folder, and a DEF read from
# anywhere else would lose the vias that the technology LEF defines.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] \
    + [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % f) for f in used] \
    + [os.path.join(platform, "lef", name + ".lef") for name in macro_masters]

# Take cell layouts from the kit's GDS, never from LEF shapes
# The macros have no GDS and stay empty cells, which sign-off reads as black boxes.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % f) for f in used]

# Stream the DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell("cmp_unit")
if top is None:
    fail("no cmp_unit cell in " + def_file)

# Check every placed master
empty = []
via_cells = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA"):
        via_cells += 1
        if cell.is_empty():
            fail("via cell %s has no shapes" % cell.name)
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        cell.ghost_cell = False
        empty.append(cell.name)
stray = sorted(set(empty) - set(macro_masters))
if stray:
    fail("cells without layout: " + " ".join(stray[:20]))
if via_cells == 0:
    fail("no via cells, the routing has lost its vias")
print("gds: %d via cells, black boxes %s" % (via_cells, " ".join(sorted(empty))))

# Count the routed shapes per metal
for number in range(1, 10):
    index = layout.find_layer(number * 10 if number > 2 else 18 + number, 0)
    if index is not None:
        count = top.shapes(index).size()
        print("gds: M%d %d shapes in the top cell" % (number, count))

# Write the top cell and what it places
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(gds_file, save)
print("gds: wrote %s, %d cells" % (gds_file, layout.cells()))
