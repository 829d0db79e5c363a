"""Layout picture for the documents, run by klayout -zz -r with -rd def_file=, lef_dir=, png=, width= and height=."""

import collections
import glob
import os
import re

import pya

UNIT_COLOURS = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#bcbd22",
    "#17becf", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896", "#c5b0d5", "#c49c94", "#f7b6d2",
]
GLUE_COLOUR = "#c8c8c8"
MACRO_COLOUR = "#404040"

# Read cell sizes from the LEF files
sizes = {}
for path in glob.glob(os.path.join(lef_dir, "*.lef")):
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# Read components and nets from the DEF
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
instances = {}
nets = []
section = None
scale = 1000.0
die = None
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / scale for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
            current = []
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                instances[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
        elif section == "nets":
            if line.lstrip().startswith("- "):
                current = []
                nets.append(current)
            if "+" in line or line.lstrip().startswith("- ") or line.lstrip().startswith("("):
                for inst, _ in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                    if inst != "PIN":
                        current.append(inst.replace("\\", ""))


def top_unit(name):
    return name.split(".")[0] if "." in name and name.startswith("u_") else None


# Give each unnamed cell the unit of most named cells on its nets
# Synthesis and repair name logic cells by number, so only registers and macros carry their unit in the name.
units = {name: top_unit(name) for name in instances}
neighbours = collections.defaultdict(list)
for members in nets:
    if len(members) > 64:
        continue
    for member in members:
        neighbours[member].extend(members)
for _ in range(4):
    changed = {}
    for name, unit in units.items():
        if unit is None and name in neighbours:
            votes = collections.Counter(units.get(other) for other in neighbours[name] if units.get(other))
            if votes:
                changed[name] = votes.most_common(1)[0][0]
    if not changed:
        break
    units.update(changed)

# Draw every cell as a box on its unit's layer
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
unit_names = sorted({unit for unit in units.values() if unit})
unit_layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(unit_names)}
glue_layer = layout.layer(100, 0)
macro_layer = layout.layer(200, 0)
label_layer = layout.layer(201, 0)
die_layer = layout.layer(202, 0)
counts = collections.Counter()
for name, (master, x, y, orient) in instances.items():
    if master not in sizes or re.match(r"(TAPCELL|FILLER|DECAP)", master):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    if master.startswith("fake"):
        top.shapes(macro_layer).insert(box)
        label = pya.DText(name.replace(".u_macro", "").replace("u_", ""), pya.DTrans(pya.DTrans.R90, x + cell_width / 2, y + 2))
        top.shapes(label_layer).insert(label)
        continue
    unit = units.get(name)
    counts[unit or "glue"] += 1
    top.shapes(unit_layers[unit] if unit else glue_layer).insert(box)
top.shapes(die_layer).insert(pya.DBox(*die))

# Add a legend east of the die
legend_x = die[2] + 6
legend_step = die[3] / 20
for index, unit in enumerate(unit_names + [None]):
    layer = unit_layers[unit] if unit else glue_layer
    y = die[3] - (index + 1) * legend_step
    top.shapes(layer).insert(pya.DBox(legend_x, y, legend_x + 5, y + 5))
    top.shapes(label_layer).insert(pya.DText(unit or "glue logic", pya.DTrans(legend_x + 8, y + 2.5)))

# Widen the picture to the legend's text, which the fit leaves out
top.shapes(layout.layer(203, 0)).insert(pya.DBox(die[0], die[1], legend_x + 40, die[3]))
print("picture: cells by unit " + ", ".join(f"{unit} {count}" for unit, count in counts.most_common()))

# Style the layers with solid fills
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
# Label in the view's plain sans-serif font
view.set_config("text-font", "2")
view.max_hier()
styles = {glue_layer: (GLUE_COLOUR, "glue logic")}
for index, unit in enumerate(unit_names):
    styles[unit_layers[unit]] = (UNIT_COLOURS[index % len(UNIT_COLOURS)], unit)
view.clear_layers()
for layer, (colour, label) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.name = label
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for layer, frame, width_px in ((macro_layer, MACRO_COLOUR, 2), (die_layer, "#000000", 1)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = 0xffffff
    properties.dither_pattern = 1
    properties.width = width_px
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = f"{layout.get_info(label_layer).layer}/0"
properties.frame_color = 0x000000
properties.fill_color = 0x000000
view.insert_layer(view.end_layers(), properties)

# Save the picture
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"picture: wrote {png}")
