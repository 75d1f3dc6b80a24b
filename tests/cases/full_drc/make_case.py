#!/usr/bin/env python3
# Small ASAP7 row with planted faults for the full-deck check

import os
import sys

import klayout.db as db

TOP = "fullcase"
SHIFTED = 4
VIA_CELL = 1
# Each kit's row: the shifted cell overlaps its left neighbour by a few grid steps, and the via leaves its
# first-metal landing by more than its own width
KITS = {
    "asap7": {"masters": ["TAPCELL_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "BUFx2_ASAP7_75t_R",
                          "NOR2xp33_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R",
                          "INVx1_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"],
              "boundary": (100, 0), "m1": (19, 0), "v1": (21, 0), "m2": (20, 0), "via_um": 0.018, "row_um": 0.27,
              "shift_nm": 4, "via_offset_nm": 36},
    "ihp-sg13g2": {"masters": ["sg13g2_fill_1", "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_buf_2", "sg13g2_nor2_1",
                               "sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_inv_1", "sg13g2_fill_1"],
                   "boundary": (189, 4), "m1": (8, 0), "v1": (19, 0), "m2": (10, 0), "via_um": 0.19, "row_um": 3.78,
                   "shift_nm": 10, "via_offset_nm": 300},
}
# Instance table database units, as the flow's DEF writes them
TABLE_DBU = 4000


def build(library_path, variant, kit):
    setting = KITS[kit]
    library = db.Layout()
    library.read(library_path)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(TOP)
    boundary = library.layer(*setting["boundary"])
    copies = {}
    rows = []
    x = 0
    for index, master in enumerate(setting["masters"]):
        source = library.cell(master)
        if source is None:
            sys.exit(f"make_case: {library_path} has no cell {master}")
        if master not in copies:
            copy = layout.create_cell(master)
            copy.copy_tree(source)
            copies[master] = copy
        width = source.bbox_per_layer(boundary).width()
        place = x - (int(round(setting["shift_nm"] / 1000 / layout.dbu)) if variant in ("shift", "both") and index == SHIFTED else 0)
        top.insert(db.CellInstArray(copies[master].cell_index(), db.Trans(place, 0)))
        rows.append((f"u{index}", master, place, width))
        x += width

    # Land a via on the first input pin's first metal, under a second metal strip
    cell = copies[setting["masters"][VIA_CELL]]
    pins = [shape.bbox() for shape in cell.shapes(layout.layer(*setting["m1"])).each() if shape.is_box() or shape.is_polygon()]
    half = int(round(setting["via_um"] / 2 / layout.dbu))
    row = int(round(setting["row_um"] / layout.dbu))
    pins = [box for box in pins if box.height() > box.width() and box.bottom > 0 and box.top < row
            and box.width() >= 2 * half]
    if not pins:
        sys.exit("make_case: no vertical first-metal pin found")
    pin = min(pins, key=lambda box: box.left)
    origin = rows[VIA_CELL][2]
    center_x = origin + pin.center().x
    center_y = pin.center().y
    offset = int(round(setting["via_offset_nm"] / 1000 / layout.dbu)) if variant in ("via", "both") else 0
    top.shapes(layout.layer(*setting["v1"])).insert(db.Box(center_x - half + offset, center_y - half,
                                                  center_x + half + offset, center_y + half))
    reach = int(round(2 * setting["via_offset_nm"] / 1000 / layout.dbu))
    top.shapes(layout.layer(*setting["m2"])).insert(db.Box(center_x - reach, center_y - half - half // 4,
                                                          center_x + reach, center_y + half + half // 4))
    return layout, rows


def main():
    if len(sys.argv) not in (3, 4) or len(sys.argv) == 4 and sys.argv[3] not in KITS:
        sys.exit("usage: make_case.py LIBRARY.gds OUT_DIR [asap7|ihp-sg13g2]")
    library_path, out = sys.argv[1:3]
    kit = sys.argv[3] if len(sys.argv) == 4 else "asap7"
    os.makedirs(out, exist_ok=True)
    for variant in ("start", "shift", "via", "both"):
        layout, rows = build(library_path, variant, kit)
        layout.write(os.path.join(out, f"{variant}.gds"))
        scale = TABLE_DBU * layout.dbu
        with open(os.path.join(out, f"{variant}.cells.tsv"), "w") as handle:
            handle.write(f"# dbu {TABLE_DBU}\nname\tmaster\ttype\torient\txl\tyl\txh\tyh\n")
            for name, master, place, width in rows:
                handle.write(f"{name}\t{master}\tCORE\tR0\t{round(place * scale)}\t0\t{round((place + width) * scale)}\t"
                             f"{round(KITS[kit]['row_um'] * TABLE_DBU)}\n")
            handle.write("end\n")
        print(f"make_case: {variant}.gds with {len(rows)} cells in {out}")


if __name__ == "__main__":
    main()
