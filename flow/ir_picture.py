# Power grid and static IR drop maps of the routed macro, side by side
# (klayout -zz -r flow/ir_picture.py -rd def_file=final.def -rd ir_dir=build/signoff/cbf/ir
#  -rd supply=0.7 -rd out=OUT.png -rd width=600)
import csv
import os
import re

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
supply_volts = float(supply)
bin_um = 1.08
gap_um = 8.0
bands = [0.2 * step for step in range(1, 9)]
band_colours = [0x1a9850, 0x66bd63, 0xa6d96a, 0xd9ef8b, 0xfee08b, 0xfdae61, 0xf46d43, 0xd73027]
straps = {"M5": 0x4060d0, "M6": 0x30a030, "M9": 0xe08020}


def macro_sizes(masters):
    sizes = {}
    for master in masters:
        with open(os.path.join(lef_dir, master + ".lef")) as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        if not match:
            raise RuntimeError(f"ir_picture: no SIZE in {master}.lef")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    """Die size, SRAM boxes and the supply stripes by layer, in um."""
    die, macros, stripes = None, [], {layer: [] for layer in straps}
    component = re.compile(r"-\s+(\S+)\s+(fake\w+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                      r"\s+\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000, numbers[3] / 1000)
            elif line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END"):
                section = None
            elif section == "COMPONENTS" and "fake" in line:
                match = component.search(line)
                if match:
                    macros.append((match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000))
            elif section == "SPECIALNETS":
                match = wire.search(line)
                if match and match.group(1) in stripes:
                    layer, strap_width = match.group(1), int(match.group(2)) / 1000
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    stripes[layer].append((x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000, strap_width))
    if die is None or not macros or not all(stripes.values()):
        raise RuntimeError(f"ir_picture: {path} lacks the die, the SRAMs or a strap layer")
    return die, macros, stripes


def worst_drop(path, net):
    """Largest drop in each bin, in percent of the supply."""
    worst = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (supply_volts - volts if net == "VDD" else volts) / supply_volts * 100
            key = (int(float(row["X location"]) / bin_um), int(float(row["Y location"]) / bin_um))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        raise RuntimeError(f"ir_picture: no node in {path}")
    return worst


die, macros, stripes = read_def(def_file)
sizes = macro_sizes({master for master, _, _ in macros})
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")


def layer(name, colour, fill):
    index = layout.layer(pya.LayerInfo(name))
    return index, colour, fill


def box(index, x0, y0, x1, y1, offset):
    top.shapes(index).insert(pya.DBox(x0 + offset, y0, x1 + offset, y1))


# Layers made later are drawn on top
band_layers = [layer(f"band{index}", colour, True) for index, colour in enumerate(band_colours)]
strap_layers = {name: layer(name, colour, True) for name, colour in straps.items()}
m9_frames = layer("M9 frames", 0x303030, False)
sram = layer("sram", 0x2050a0, False)
outline = layer("outline", 0x404040, False)

# Panel 1: the grid over the SRAMs; panels 2 and 3: drop of VDD and VSS with the M9 straps
offsets = [index * (die[0] + gap_um) for index in range(3)]
for offset in offsets:
    box(outline[0], 0, 0, die[0], die[1], offset)
    for master, x, y in macros:
        size_x, size_y = sizes[master]
        box(sram[0], x, y, x + size_x, y + size_y, offset)
for name in ("M5", "M6", "M9"):
    for panel, offset in enumerate(offsets):
        if panel and name != "M9":
            continue
        for x0, y0, x1, y1, strap_width in stripes[name]:
            half = strap_width / 2
            box(strap_layers[name][0] if panel == 0 else m9_frames[0], min(x0, x1) - (half if x0 == x1 else 0),
                min(y0, y1) - (half if y0 == y1 else 0), max(x0, x1) + (half if x0 == x1 else 0),
                max(y0, y1) + (half if y0 == y1 else 0), offset)
worst = 0.0
for net, offset in (("VDD", offsets[1]), ("VSS", offsets[2])):
    drops = worst_drop(os.path.join(ir_dir, f"{net}.voltage.csv"), net)
    worst = max(worst, max(drops.values()))
    for (column, row), drop in drops.items():
        band = next((index for index, limit in enumerate(bands) if drop <= limit), len(bands) - 1)
        box(band_layers[band][0], column * bin_um, row * bin_um, (column + 1) * bin_um, (row + 1) * bin_um,
            offset)
print(f"ir_picture: worst drop {worst:.2f}% of {supply_volts} V")

# The view draws only a layout that it loads itself, so the map goes through a file beside the picture
layout_file = os.path.splitext(out)[0] + ".oas"
layout.write(layout_file)
view = pya.LayoutView()
view.load_layout(layout_file, True)
os.remove(layout_file)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
node = view.begin_layers()
styles = {index: (colour, fill) for index, colour, fill in
          [outline, sram, m9_frames] + list(strap_layers.values()) + band_layers}
while not node.at_end():
    properties = node.current()
    colour, fill = styles[properties.layer_index()]
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 2 if properties.layer_index() == sram[0] else 1
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
height = int(int(width) * die[1] / (3 * die[0] + 2 * gap_um))
view.save_image(out, int(width), height)
