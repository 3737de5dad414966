# Routes of one net in two DEFs, side by side, by layer
# (klayout -zz -r flow/net_picture.py -rd net=NAME -rd def_a=A.def -rd def_b=B.def -rd mark=INST -rd out=OUT.png)
import re

import pya

colours = {"M1": 0x909090, "M2": 0x30a030, "M3": 0x2080d0, "M4": 0xd0a020, "M5": 0xd03030, "M6": 0x8030c0}


def read_net(path, wanted, marked):
    """Wire segments of one net by layer, and the location of one instance."""
    segments, place, inside = [], None, None
    pattern = re.compile(r"-\s+" + re.escape(marked) + r"\s+\S+.*?PLACED\s+\(\s*(\d+)\s+(\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if inside is None and place is None and marked in line:
                match = pattern.search(line)
                if match:
                    place = (int(match.group(1)), int(match.group(2)))
            if line.startswith("NETS"):
                inside = False
            elif inside is False and line.lstrip().startswith("- " + wanted + " "):
                inside = True
                text = line
            elif inside:
                text += line
                if line.rstrip().endswith(";"):
                    break
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+([^N;]*)", text):
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
            last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
            points.append(last)
        segments += [(match.group(1), a, b) for a, b in zip(points, points[1:])]
    return segments, place


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("nets")
indices = {name: layout.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(colours, 1)}
mark_layer = layout.layer(pya.LayerInfo(20, 0, "mark"))

# Second DEF to the east of the first
shift = None
for panel, path in enumerate((def_a, def_b)):
    segments, place = read_net(path, net, mark)
    xs = [p[0] for _, a, b in segments for p in (a, b)]
    if shift is None:
        shift = max(xs) - min(xs) + 10000
    dx = panel * shift
    for layer, a, b in segments:
        box = pya.Box(min(a[0], b[0]) - 40, min(a[1], b[1]) - 40, max(a[0], b[0]) + 40, max(a[1], b[1]) + 40)
        top.shapes(indices[layer]).insert(box.moved(dx, 0))
    if place:
        top.shapes(mark_layer).insert(pya.Box(place[0] - 600, place[1] - 600, place[0] + 600, place[1] + 600).moved(dx, 0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, (name, colour) in enumerate(list(colours.items()) + [("mark", 0x000000)], 1):
    props = pya.LayerPropertiesNode()
    props.source = f"{20 if name == 'mark' else number}/0"
    props.fill_color = props.frame_color = colour
    props.dither_pattern = 0 if name == "mark" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out, 640, 400)
