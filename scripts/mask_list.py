# Mask list of a metal-only fix

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

START = time.time()
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
layer_props = globals().get("layer_props", os.path.join(platform, "asap7.lyp"))
layer_tech = globals().get("layer_tech", os.path.join(platform, "asap7.lyt"))

# V0 joins M1 to the cells' local interconnect and is drawn only inside the
# cells, so it is held with the base layers.
ROUTING = re.compile(r"([MV])([1-9])(?![0-9])")
SHAPES = ("polygon", "path", "box", "text", "edge", "edge_pair")


def say(text):
    print("masks: " + text, flush=True)


def stop(text):
    say("FAIL  input: " + text)
    say("FAIL (the layouts were not compared)")
    sys.exit(1)


# Name the kit's layers, from the layer properties and then the DEF layer map
def read_layer_names():
    names = {}
    try:
        tree = ElementTree.parse(layer_props)
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer properties {layer_props}: {error}")
    for node in tree.iter("properties"):
        match = re.match(r"\s*(\d+)/(\d+)@", node.findtext("source") or "")
        if match:
            words = (node.findtext("name") or "").split()
            label = " ".join(words[3:]) if len(words) > 3 and words[1] == "/" else " ".join(words)
            names.setdefault((int(match.group(1)), int(match.group(2))), label)
    try:
        with open(layer_tech) as tech:
            text = tech.read()
    except OSError as error:
        stop(f"cannot read the technology {layer_tech}: {error}")
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(number), int(datatype)), name)
    if not names:
        stop(f"no layer names in {layer_props}")
    return names


def kind_of(name):
    match = ROUTING.match(name or "")
    if not match:
        return "base"
    return "metal" if match.group(1) == "M" else "via"


def read_gds(path):
    if not os.path.isfile(path):
        stop(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} holds {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), not one")
    say(f"read {path}: {layout.cells()} cells, {tops[0].child_instances()} instances in {tops[0].name} "
        f"({time.time() - START:.1f} s)")
    return layout, tops[0]


class Side:
    """One layout, with the layers each cell draws and its flat shapes."""

    def __init__(self, path):
        self.layout, self.top = read_gds(path)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.drawn = {}
        self.flat = {}

    def draws(self, cell_index):
        if cell_index not in self.drawn:
            cell = self.layout.cell(cell_index)
            self.drawn[cell_index] = {layer for layer, index in self.layers.items() if not cell.bbox(index).empty()}
        return self.drawn[cell_index]

    def region(self, cell_index, layer):
        if (cell_index, layer) not in self.flat:
            self.flat[(cell_index, layer)] = db.Region(self.layout.cell(cell_index).begin_shapes_rec(self.layers[layer]))
        return self.flat[(cell_index, layer)]


names = read_layer_names()
say(f"{len(names)} layer names from {layer_props} and {layer_tech}")

# Read both layouts
old = Side(old_gds)
new = Side(new_gds)
if old.top.name != new.top.name:
    stop(f"the top cells differ: {old.top.name} and {new.top.name}")
if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
    stop(f"the database units differ: {old.layout.dbu} and {new.layout.dbu} um")
dbu = old.layout.dbu
top_name = old.top.name
changes = {}


def change(layer):
    if layer not in changes:
        changes[layer] = {"added": 0, "removed": 0, "moved": {}, "cells": set(), "old": db.Region(), "new": db.Region()}
    return changes[layer]


# Follow the differences that the comparison reports, cell by cell and layer by layer
where = {"cell": None, "layer": None}
instances = {"old": [], "new": []}
cells_only = {"old": [], "new": []}


def begin_cell(cell_a, cell_b):
    where["cell"] = (cell_a or cell_b).name


def begin_layer(info, index_a, index_b):
    where["layer"] = (info.layer, info.datatype)


def shape_only(side):
    def record(shape, properties):
        entry = change(where["layer"])
        if where["cell"] == top_name:
            entry["removed" if side == "old" else "added"] += 1
            if not isinstance(shape, (db.Text, db.Edge, db.EdgePair)):
                entry[side].insert(shape)
        else:
            entry["cells"].add(where["cell"])
    return record


def instance_only(side):
    def record(array, properties):
        instances[side].append((where["cell"], array.dup()))
    return record


diff = db.LayoutDiff()
diff.on_begin_cell(begin_cell)
diff.on_begin_layer(begin_layer)
for kind in SHAPES:
    getattr(diff, f"on_{kind}_in_a_only")(shape_only("old"))
    getattr(diff, f"on_{kind}_in_b_only")(shape_only("new"))
diff.on_instance_in_a_only(instance_only("old"))
diff.on_instance_in_b_only(instance_only("new"))
diff.on_cell_in_a_only(lambda cell: cells_only["old"].append(cell.name))
diff.on_cell_in_b_only(lambda cell: cells_only["new"].append(cell.name))
flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames \
    | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.FlattenArrayInsts
same = diff.compare(old.layout, new.layout, flags)
say(f"compared the layouts: {'identical' if same else 'they differ'}, {len(instances['old'])} instances only in the old "
    f"and {len(instances['new'])} only in the new one ({time.time() - START:.1f} s)")

# Count each instance that differs on every layer its cell draws
for side_name, side in (("old", old), ("new", new)):
    for parent, array in instances[side_name]:
        child = side.layout.cell(array.cell_index).name
        for layer in side.draws(array.cell_index):
            entry = change(layer)
            counts = entry["moved"].setdefault(child, [0, 0])
            counts[0 if side_name == "old" else 1] += 1
            if parent == top_name:
                entry[side_name] += side.region(array.cell_index, layer).transformed(array.cplx_trans)
            else:
                entry["cells"].add(parent)

# Weigh a changed cell by the times the new top cell places it
placed = {}
if any(entry["cells"] for entry in changes.values()):
    for instance in new.top.each_inst():
        placed[instance.cell_index] = placed.get(instance.cell_index, 0) + 1
for layer, entry in changes.items():
    for name in entry["cells"]:
        old_cell = old.layout.cell(name)
        new_cell = new.layout.cell(name)
        if old_cell is None or new_cell is None or layer not in old.layers or layer not in new.layers:
            continue
        region = old.region(old_cell.cell_index(), layer) ^ new.region(new_cell.cell_index(), layer)
        entry["xor_cells"] = entry.get("xor_cells", 0.0) + region.area() * dbu * dbu * max(placed.get(new_cell.cell_index(), 0), 1)

# Measure the XOR of the shapes that differ on each layer
rows = []
for layer in sorted(changes):
    entry = changes[layer]
    xor = (entry["old"] ^ entry["new"]).area() * dbu * dbu + entry.get("xor_cells", 0.0)
    name = names.get(layer)
    causes = []
    if entry["added"] or entry["removed"]:
        causes.append(f"shapes of the top cell: {entry['added']} added, {entry['removed']} removed")
    for child, (gone, come) in sorted(entry["moved"].items()):
        moved = min(gone, come)
        words = [f"{moved} moved"] if moved else []
        words += [f"{come - moved} added"] if come > moved else []
        words += [f"{gone - moved} removed"] if gone > moved else []
        causes.append(f"instances of {child}: {', '.join(words)}")
    if entry["cells"]:
        causes.append(f"{len(entry['cells'])} cells changed inside ({', '.join(sorted(entry['cells'])[:3])})")
    instances_added = sum(counts[1] for counts in entry["moved"].values())
    instances_removed = sum(counts[0] for counts in entry["moved"].values())
    rows.append({"layer": layer, "name": name or "not in the layer map", "kind": kind_of(name), "xor": xor,
                 "causes": causes, "added": entry["added"], "removed": entry["removed"],
                 "instances_added": instances_added, "instances_removed": instances_removed, "cells": len(entry["cells"])})
for side_name in ("old", "new"):
    if cells_only[side_name]:
        say(f"cells only in the {side_name} layout: {' '.join(sorted(cells_only[side_name])[:10])}")
say(f"measured the XOR on {len(rows)} layers ({time.time() - START:.1f} s)")

# Write the list
header = ["layer", "gds", "kind", "shapes_added", "shapes_removed", "instances_added", "instances_removed",
          "cells_changed", "xor_um2"]
table = [header] + [[row["name"], "%d/%d" % row["layer"], row["kind"], row["added"], row["removed"], row["instances_added"],
                     row["instances_removed"], row["cells"], f"{row['xor']:.4f}"] for row in rows]
widths = [max(len(str(line[column])) for line in table) for column in range(len(header))]
masks = [row for row in rows if row["kind"] != "base"]
failures = [row for row in rows if row["kind"] == "base"]
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(out, "w") as listing:
    listing.write(f"Layers that differ from {old_gds} to {new_gds}\n")
    listing.write("xor_um2 is the area of the XOR of the shapes that differ, counted at each placement.\n\n")
    if rows:
        for line in table:
            listing.write("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
    else:
        listing.write("No layer differs.\n")
    listing.write(f"\nMetal and via layers that differ: {len(masks)}. Other layers that differ: {len(failures)}.\n")
    for row in failures:
        listing.write(f"FAIL  {row['name']} ({row['layer'][0]}/{row['layer'][1]}): {'; '.join(row['causes'])}\n")

# Summarize
for row in rows:
    say(f"{row['kind']:5}  {row['name']} ({row['layer'][0]}/{row['layer'][1]}): {'; '.join(row['causes'][:3])}"
        + (f"; {len(row['causes']) - 3} more" if len(row["causes"]) > 3 else "") + f", XOR {row['xor']:.4f} um2")
for row in failures:
    say(f"FAIL  {row['name']} ({row['layer'][0]}/{row['layer'][1]}) is no metal or via layer and differs: "
        + "; ".join(row["causes"][:3]) + (f"; {len(row['causes']) - 3} more" if len(row["causes"]) > 3 else ""))
mask_names = list(dict.fromkeys(row["name"].split()[0] for row in masks))
say(f"wrote {out}: {len(masks)} metal and via layers differ" + (f" ({', '.join(mask_names)})" if masks else "")
    + f", in {time.time() - START:.1f} s")
if failures:
    say(f"FAIL ({len(failures)} other layers differ)")
    sys.exit(1)
say("PASS")
