#!/usr/bin/env python3
"""Cell count of a synthesised netlist from yosys 'stat -json', counted as the size check does."""
import json
import sys

text = open(sys.argv[1]).read()
stat = json.loads(text[text.index("{"):])
cells = stat["modules"]["\\cbf"]["num_cells_by_type"] if "modules" in stat else stat["design"]["num_cells_by_type"]

groups = {"buffers": 0, "ties": 0, "flops": 0, "clock gates": 0, "macros": 0, "logic": 0}
flavours = {"L": 0, "R": 0, "SL": 0}
for name, count in cells.items():
    if name.startswith(("fakeram", "fakeregfile")):
        groups["macros"] += count
        continue
    flavour = name.rsplit("_", 1)[1]
    flavours[flavour] += count
    if name.startswith("BUF"):
        groups["buffers"] += count
    elif name.startswith("TIE"):
        groups["ties"] += count
    elif name.startswith(("DFF", "SDF")):
        groups["flops"] += count
    elif name.startswith("ICG"):
        groups["clock gates"] += count
    else:
        groups["logic"] += count

standard = sum(flavours.values())
logic_cells = standard + groups["macros"] - groups["buffers"] - groups["ties"]
print(f"logic_cells {logic_cells}")
print(f"all_cells {standard + groups['macros']}")
for name, count in groups.items():
    print(f"{name.replace(' ', '_')} {count}")
for flavour, count in flavours.items():
    print(f"vt_{flavour}VT {count} {100.0 * count / standard:.1f}%")
