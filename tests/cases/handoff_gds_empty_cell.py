import argparse

import klayout.db as db

# Writes a copy of a hand-off GDS in which one partition's cell has lost its
# layout, as when the merge does not find the partition's own GDS. Cells that
# only the partition placed are dropped with it.
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--cell", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
cell = layout.cell(args.cell)
if cell is None:
    raise SystemExit(f"no cell {args.cell} in {args.gds}")
top = layout.top_cells()[0].name
cell.clear()
for orphan in [other.cell_index() for other in layout.top_cells() if other.name != top]:
    layout.prune_cell(orphan, -1)
layout.write(args.output)
print(f"{args.output}: {args.cell} emptied")
