# Floorplan picture

import os
import re
import subprocess
import sys
import tempfile

import pya

# Check the arguments, given with -rd
for name in ("def_file", "list_file", "title", "image"):
    if name not in globals():
        sys.exit(f"picture: -rd {name}=... is missing")

WIDTH_PX = 820
MARGIN = 5.0
FONT = "DejaVu-Sans"

# Pin groups, in legend order
INTERFACES = [
    ("input stream", r"s_axis_", 0x2171B5),
    ("output stream", r"m_axis_", 0x1A9850),
    ("clocks, resets, APB", r"(clk|rst_n|pclk|presetn|paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)\b", 0xC51B8A),
    ("test", r"(test_mode|scan_en|scan_in|scan_out)\b", 0x8C6D31),
]

# Styles: fill, frame, frame width in pixels, and whether the fill is drawn
STYLES = {
    "die": (0xFFFFFF, 0x404040, 1, False),
    "cells": (0xD4D4D4, 0xD4D4D4, 1, True),
    "macro": (0xA6CEE3, 0x1F4E79, 1, True),
    "pclk tree": (0x807DBA, 0x807DBA, 1, False),
    "clk tree": (0xF16913, 0xF16913, 1, False),
    "clk trunk": (0xCB181D, 0xCB181D, 4, False),
    "spare cluster": (0x00A651, 0x005A32, 1, True),
}
for label, pattern, color in INTERFACES:
    STYLES[label] = (color, color, 1, True)

# Read the list that the layout tool wrote
lef_files = []
die = None
macros = []
cells = []
spares = {}
pins = []
clock_nets = {}
with open(list_file) as listing:
    for number, line in enumerate(listing, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "lef":
            lef_files.append(fields[1])
        elif kind == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif kind == "macro":
            macros.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
        elif kind == "cell":
            cells.append(pya.DBox(*map(float, fields[1:5])))
        elif kind == "spare":
            spares.setdefault(fields[1], []).append(pya.DBox(*map(float, fields[2:6])))
        elif kind == "pin":
            pins.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
        elif kind == "clock":
            clock, role, net = fields[1:4]
            clock_nets[net.replace("\\", "")] = f"{clock} {role}"
        else:
            sys.exit(f"picture: {list_file}:{number}: unknown line '{line.strip()}'")
if die is None or not macros or not cells or not spares or not pins or not clock_nets:
    sys.exit(f"picture: {list_file} lacks the die, macros, cells, spare cells, pins or clock nets")
print(f"picture: {len(macros)} macros, {len(cells)} cells, {len(spares)} spare clusters, {len(pins)} pin shapes, "
      f"{len(clock_nets)} clock nets")

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(STYLES)}

# Outline the die
top.shapes(layers["die"]).insert(die)

# Merge the logic cells into regions, closing the gaps that fill cells leave between them
closing = round(0.6 / picture.dbu)
region = pya.Region()
for box in cells:
    region.insert(pya.Box.from_dbox(box.transformed(pya.DCplxTrans(1.0 / picture.dbu))))
region.merge()
top.shapes(layers["cells"]).insert(region.sized(closing).sized(-closing))

# Draw the SRAMs
for name, box in macros:
    top.shapes(layers["macro"]).insert(box)

# Mark each spare cluster by the box around its cells, widened to show at the picture's scale
for boxes in spares.values():
    outline = pya.DBox()
    for box in boxes:
        outline += box
    top.shapes(layers["spare cluster"]).insert(outline.enlarged(0.8, 0.8))

# Read the routing and keep the clock nets' wires
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_net_props = True
config.net_property_name = 1
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_cell_outlines = False
routed = pya.Layout()
print(f"picture: reading {def_file}")
routed.read(def_file, options)
scale = pya.ICplxTrans(routed.dbu / picture.dbu)
wires = dict.fromkeys(clock_nets.values(), 0)
for index in routed.layer_indexes():
    if not re.fullmatch(r"M\d+", routed.get_info(index).name or ""):
        continue
    for shape in routed.top_cell().shapes(index).each():
        net = shape.property(1)
        role = clock_nets.get(str(net).replace("\\", "")) if net is not None else None
        if role:
            wires[role] += 1
            if role in layers:
                top.shapes(layers[role]).insert(shape.polygon.transformed(scale))
print("picture: clock wires " + ", ".join(f"{role} {count}" for role, count in sorted(wires.items())) + ", leaf nets left out")
if not wires.get("clk trunk") or not wires.get("clk tree"):
    sys.exit("picture: no wires found for the clk trunk or tree")

# Draw each interface's pins as bars outside the die edge, one bar per group of nearby pins
edges = {}
for name, box in pins:
    interface = next((label for label, pattern, color in INTERFACES if re.match(pattern, name)), None)
    if interface is None:
        sys.exit(f"picture: pin {name} belongs to no interface")
    center = box.center()
    distances = {"west": center.x - die.left, "east": die.right - center.x,
                 "south": center.y - die.bottom, "north": die.top - center.y}
    edge = min(distances, key=distances.get)
    position = center.y if edge in ("west", "east") else center.x
    edges.setdefault((interface, edge), []).append(position)
pin_gap = 8.0
bar_gap = 0.4
bar_depth = 3.0
bar_count = 0
for (interface, edge), positions in edges.items():
    positions.sort()
    groups = [[positions[0], positions[0]]]
    for position in positions[1:]:
        if position - groups[-1][1] > pin_gap:
            groups.append([position, position])
        groups[-1][1] = position
    for low, high in groups:
        low, high = low - 0.5, high + 0.5
        if edge == "west":
            bar = pya.DBox(die.left - bar_gap - bar_depth, low, die.left - bar_gap, high)
        elif edge == "east":
            bar = pya.DBox(die.right + bar_gap, low, die.right + bar_gap + bar_depth, high)
        elif edge == "south":
            bar = pya.DBox(low, die.bottom - bar_gap - bar_depth, high, die.bottom - bar_gap)
        else:
            bar = pya.DBox(low, die.top + bar_gap, high, die.top + bar_gap + bar_depth)
        top.shapes(layers[interface]).insert(bar)
        bar_count += 1
print(f"picture: {bar_count} pin bars on {len(edges)} interface edges")

# Render with KLayout's viewer, without a window
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, (fill, frame, width, filled)) in enumerate(STYLES.items(), 1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = width
    node.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = die.enlarged(MARGIN, MARGIN)
height_px = round(WIDTH_PX * area.height() / area.width())
layout_image = tempfile.NamedTemporaryFile(suffix=".png", delete=False).name
view.save_image_with_options(layout_image, WIDTH_PX, height_px, 0, 2, 0, area, False)

# Name the SRAMs by bank, or C for the coefficient table
um_per_px = area.width() / WIDTH_PX
labels = ["-font", FONT, "-pointsize", "11", "-fill", f"#{STYLES['macro'][1]:06x}",
          "-undercolor", f"#{STYLES['macro'][0]:06x}"]
for name, box in macros:
    bank = re.search(r"bank\W*(\d+)", name)
    x = round((box.left - area.left) / um_per_px) + 4
    y = round((area.top - box.top) / um_per_px) + 14
    labels += ["-annotate", f"+{x}+{y}", f"B{bank.group(1)}" if bank else "C"]

# Add the title and a legend below the layout
rows = [
    ("", [("SRAM macro", "macro"), ("standard cells", "cells"), ("spare cell cluster", "spare cluster")]),
    ("Clocks:", [("clk trunk (M6, M7)", "clk trunk"), ("clk tree (no leaf nets)", "clk tree"), ("pclk tree", "pclk tree")]),
    ("Pins:", [(label, label) for label, pattern, color in INTERFACES]),
]
row_height = 20
legend = ["-size", f"{WIDTH_PX}x{26 + row_height * len(rows)}", "xc:white",
          "-font", FONT, "-pointsize", "13", "-fill", "black", "-annotate", "+8+17", title, "-pointsize", "12"]
for row, (heading, items) in enumerate(rows):
    y = 28 + row * row_height
    legend += ["-annotate", f"+8+{y + 11}", heading]
    x = 60
    for label, style in items:
        fill, frame, width, filled = STYLES[style]
        if filled:
            legend += ["-stroke", f"#{frame:06x}", "-fill", f"#{fill:06x}",
                       "-draw", f"rectangle {x},{y + 2} {x + 16},{y + 12}"]
        else:
            legend += ["-stroke", f"#{frame:06x}", "-strokewidth", str(width + 1),
                       "-draw", f"line {x},{y + 7} {x + 16},{y + 7}", "-strokewidth", "1"]
        legend += ["-stroke", "none", "-fill", "black", "-annotate", f"+{x + 22}+{y + 11}", label]
        x += 22 + 7 * len(label) + 24
subprocess.run(["convert", layout_image, *labels, "-undercolor", "none", "(", *legend, ")", "-append", "+repage", "-depth", "8", image], check=True)
os.remove(layout_image)
print(f"picture: saved {image}")
