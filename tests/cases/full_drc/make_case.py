#!/usr/bin/env python3
# Small ASAP7 row with planted faults for the full-deck check

import os
import sys

import klayout.db as db

MASTERS = ["TAPCELL_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "BUFx2_ASAP7_75t_R",
           "NOR2xp33_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R",
           "INVx1_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"]
TOP = "fullcase"
# The shifted cell overlaps its left neighbour by 4 nm, and the via leaves its first-metal landing by 36 nm
SHIFTED = 4
SHIFT_NM = 4
VIA_CELL = 1
VIA_OFFSET_NM = 36
# Instance table database units, as the flow's DEF writes them
TABLE_DBU = 4000


def build(library_path, variant):
    library = db.Layout()
    library.read(library_path)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(TOP)
    boundary = library.layer(100, 0)
    copies = {}
    rows = []
    x = 0
    for index, master in enumerate(MASTERS):
        source = library.cell(master)
        if source is None:
            sys.exit(f"make_case: {library_path} has no cell {master}")
        if master not in copies:
            copy = layout.create_cell(master)
            copy.copy_tree(source)
            copies[master] = copy
        width = source.bbox_per_layer(boundary).width()
        place = x - (int(round(SHIFT_NM / 1000 / layout.dbu)) if variant in ("shift", "both") and index == SHIFTED else 0)
        top.insert(db.CellInstArray(copies[master].cell_index(), db.Trans(place, 0)))
        rows.append((f"u{index}", master, place, width))
        x += width

    # Land a via on the first input pin's first metal, under a second metal strip
    cell = copies[MASTERS[VIA_CELL]]
    pins = [shape.bbox() for shape in cell.shapes(layout.layer(19, 0)).each() if shape.is_box() or shape.is_polygon()]
    pins = [box for box in pins if box.height() > box.width() and box.bottom > 0]
    if not pins:
        sys.exit("make_case: no vertical first-metal pin found")
    pin = min(pins, key=lambda box: box.left)
    origin = rows[VIA_CELL][2]
    half = int(round(0.009 / layout.dbu))
    center_x = origin + pin.center().x
    center_y = pin.center().y
    offset = int(round(VIA_OFFSET_NM / 1000 / layout.dbu)) if variant in ("via", "both") else 0
    top.shapes(layout.layer(21, 0)).insert(db.Box(center_x - half + offset, center_y - half,
                                                  center_x + half + offset, center_y + half))
    top.shapes(layout.layer(20, 0)).insert(db.Box(origin - int(round(0.05 / layout.dbu)), center_y - half,
                                                  center_x + int(round(0.2 / layout.dbu)), center_y + half))
    return layout, rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py LIBRARY.gds OUT_DIR")
    library_path, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    for variant in ("start", "shift", "via", "both"):
        layout, rows = build(library_path, variant)
        layout.write(os.path.join(out, f"{variant}.gds"))
        scale = TABLE_DBU * layout.dbu
        with open(os.path.join(out, f"{variant}.cells.tsv"), "w") as handle:
            handle.write(f"# dbu {TABLE_DBU}\nname\tmaster\ttype\torient\txl\tyl\txh\tyh\n")
            for name, master, place, width in rows:
                handle.write(f"{name}\t{master}\tCORE\tR0\t{round(place * scale)}\t0\t{round((place + width) * scale)}\t"
                             f"{round(0.27 * TABLE_DBU)}\n")
            handle.write("end\n")
        print(f"make_case: {variant}.gds with {len(rows)} cells in {out}")


if __name__ == "__main__":
    main()
