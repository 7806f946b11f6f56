import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="read a hand-off GDS back and check its hierarchy")
parser.add_argument("gds")
parser.add_argument("--design", required=True, help="top cell, also the module of the top netlist")
parser.add_argument("--netlist", required=True, help="top netlist, for the partitions' instance counts")
parser.add_argument("--lef", required=True, help="abstract, for the die size")
parser.add_argument("--partition", action="append", default=[], help="partition module")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# instances of each partition in the top netlist
placed = {partition: 0 for partition in args.partition}
with open(args.netlist) as netlist:
    for line in netlist:
        match = re.match(r"\s*(\S+)\s+(\S+)\s*\(", line)
        if match and match.group(1) in placed:
            placed[match.group(1)] += 1

# die size from the abstract
size = None
with open(args.lef) as lef:
    inside = False
    for line in lef:
        words = line.split()
        if words[:2] == ["MACRO", args.design]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
            break
if size is None:
    sys.exit(f"FAIL {args.lef} gives no SIZE for {args.design}")

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell(args.design)
if tops != [args.design] or top is None:
    sys.exit(f"FAIL top cells {tops}, not {args.design} alone")

box = top.dbbox()
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
        or abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
    fail(f"the top cell spans {box}, not the die of the abstract (0,0;{size[0]},{size[1]})")

# instances of each child cell in the top
counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()

for partition in args.partition:
    cell = layout.cell(partition)
    if cell is None:
        fail(f"no cell {partition}")
        continue
    if cell.is_ghost_cell() or cell.bbox().empty() or cell.child_cells() == 0:
        fail(f"cell {partition} holds no layout")
    if counts.get(partition, 0) != placed[partition]:
        fail(f"{counts.get(partition, 0)} instances of {partition} in the top cell, {placed[partition]} in the netlist")
    if placed[partition] == 0:
        fail(f"the netlist {args.netlist} places no {partition}")

# The kit ships the SRAMs as abstracts only, so they stay empty cells. Every
# other cell must have a layout.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.bbox().empty())
abstract_only = [name for name in empty if name.startswith("fakeram_")]
missing = [name for name in empty if not name.startswith("fakeram_")]
if missing:
    fail(f"{len(missing)} cells without layout, such as {missing[:5]}")

if failures:
    sys.exit(1)
partitions = ", ".join(f"{counts[partition]} {partition}" for partition in args.partition)
print(f"PASS {args.gds}: top cell {args.design} alone, {box.width():.3f} x {box.height():.3f} um as the abstract,"
      f" {layout.cells()} cells, partitions placed as in the netlist ({partitions}),"
      f" empty SRAM abstracts {abstract_only}")
