# Tiled copy of a block layout

import sys

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: tile_gds.py GDS TOP COUNT OUT.gds")
source, top_name, count, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# place COUNT x COUNT copies of the block, 1 um apart
layout = db.Layout()
layout.read(source)
block = layout.cell(top_name)
if block is None:
    sys.exit(f"tile_gds: error: {source} has no cell {top_name}")
box = block.bbox()
step = round(1.0 / layout.dbu)
tiled = layout.create_cell(f"{top_name}_tiled")
tiled.insert(db.CellInstArray(block.cell_index(), db.Trans(), db.Vector(box.width() + step, 0),
                              db.Vector(0, box.height() + step), count, count))
layout.write(out)
print(f"tile_gds: {count} x {count} copies of {top_name} in {out}")
