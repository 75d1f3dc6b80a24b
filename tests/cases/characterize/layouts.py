# Characterization test layouts

import sys

import klayout.db as db

BOUNDARY = (100, 0)
ROW_ORIENTS = {"N": ("N", "FN"), "FS": ("FS", "S")}
GAP_SITES = 20


def fail(message):
    print(f"layouts: error: {message}", file=sys.stderr)
    sys.exit(1)


def save_options():
    # Leave out the GDS time stamps, so that equal layouts hash alike
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    return options


def subset(source, out, masters):
    """Copy the named masters of a library GDS into a GDS of their own."""
    layout = db.Layout()
    layout.read(source)
    options = save_options()
    options.clear_cells()
    for name in masters:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{source} has no cell {name}")
        options.add_cell(cell.cell_index())
    layout.write(out, options)
    print(f"layouts: wrote {len(masters)} masters to {out}")


def outline(layout, cell):
    box = cell.bbox_per_layer(layout.layer(*BOUNDARY))
    if box.empty():
        fail(f"master {cell.name} has no boundary shape")
    return box


def transform(orient, box, x, bottom):
    """Place an outline with its lower left corner at (x, bottom), mirrored as the orientation says."""
    if orient == "N":
        return db.Trans(db.Trans.R0, x - box.left, bottom - box.bottom)
    if orient == "FN":
        return db.Trans(db.Trans.M90, x + box.right, bottom - box.bottom)
    if orient == "FS":
        return db.Trans(db.Trans.M0, x - box.left, bottom + box.top)
    return db.Trans(db.Trans.R180, x + box.right, bottom + box.top)


def pairs(source, top_name, out_gds, out_tsv, specs):
    """Place each pair in a row of its own, with an empty row above it, and list the boundaries."""
    layout = db.Layout()
    layout.read(source)
    top = layout.create_cell(top_name)
    site = round(0.054 / layout.dbu)
    height = round(0.270 / layout.dbu)
    lines = ["row\tleft\tleft_orient\tright\tright_orient\tx_um\ty1_um\ty2_um"]
    for index, spec in enumerate(specs):
        fields = spec.split(",")
        if len(fields) != 5:
            fail(f"pair {spec!r} is not ROW,LEFT,ORIENT,RIGHT,ORIENT")
        row, left, left_orient, right, right_orient = fields
        if row not in ROW_ORIENTS or left_orient not in ROW_ORIENTS[row] or right_orient not in ROW_ORIENTS[row]:
            fail(f"pair {spec!r} has an orientation that does not stand in a row of orientation {row}")
        bottom = 2 * index * height
        x = GAP_SITES * site
        edges = []
        for name, orient in ((left, left_orient), (right, right_orient)):
            cell = layout.cell(name)
            if cell is None:
                fail(f"{source} has no master {name}")
            box = outline(layout, cell)
            top.insert(db.CellInstArray(cell.cell_index(), transform(orient, box, x, bottom)))
            x += box.width()
            edges.append(x)
        boundary = edges[0]
        lines.append(f"{row}\t{left}\t{left_orient}\t{right}\t{right_orient}\t{boundary * layout.dbu:.3f}\t"
                     f"{bottom * layout.dbu:.3f}\t{(bottom + height) * layout.dbu:.3f}")
    options = save_options()
    options.select_cell(top.cell_index())
    layout.write(out_gds, options)
    with open(out_tsv, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"layouts: placed {len(specs)} pairs in {out_gds}")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "subset":
        subset(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) >= 7 and sys.argv[1] == "pairs":
        pairs(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:])
    else:
        fail("usage: layouts.py subset GDS OUT.gds MASTER... | pairs GDS TOP OUT.gds OUT.tsv ROW,LEFT,ORIENT,RIGHT,ORIENT...")


if __name__ == "__main__":
    main()
