# Deck statistics over a sample of library pairs

import argparse
import collections
import math
import os
import random
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

REPO = Path(__file__).resolve().parents[2]
GDS_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/gds"
FLAVOURS = ("R", "L", "SL", "SRAM")
BOUNDARY, V0, M1 = (100, 0), (18, 0), (19, 0)
ROW_NM = 270
RULES = ("v0_cluster", "m1_tip")


def wilson(hits, total):
    """95% interval of a share."""
    if not total:
        return 0.0, 0.0
    z, share = 1.96, hits / total
    centre = (share + z * z / (2 * total)) / (1 + z * z / total)
    spread = z * math.sqrt(share * (1 - share) / total + z * z / (4 * total * total)) / (1 + z * z / total)
    return max(0.0, centre - spread), min(1.0, centre + spread)


def edge_survey(layout, masters):
    """Nearest contact centre and nearest facing line end to each edge, in nm, with the deck's own definitions."""
    contacts, line_ends = [], []
    for name, cell_index, outline in masters:
        cell = layout.cell(cell_index)
        region = db.Region(outline)
        row_edges = db.Edges([db.Edge(outline.left, outline.bottom, outline.right, outline.bottom),
                              db.Edge(outline.left, outline.top, outline.right, outline.top)])
        m1 = db.Region(cell.shapes(layout.layer(*M1))).merged()
        rails = m1.interacting(row_edges)
        v0 = db.Region(cell.shapes(layout.layer(*V0))).merged().not_interacting(rails).not_interacting(row_edges)
        centres = [polygon.bbox().center().x for polygon in v0.inside(region).each()]
        ends = [(edge.p1.x, edge.dy() > 0) for edge in ((m1 - rails) & region).edges().each()
                if edge.dx() == 0 and abs(edge.dy()) * layout.dbu <= 0.036]
        for side in ("left", "right"):
            distance = (lambda x: x - outline.left) if side == "left" else (lambda x: outline.right - x)
            contacts.append(min((distance(x) for x in centres), default=None))
            line_ends.append(min((distance(x) for x, upward in ends if upward == (side == "left")), default=None))
    scale = layout.dbu * 1000
    return [value * scale for value in contacts if value is not None], [value * scale for value in line_ends if value is not None]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=20220121)
    parser.add_argument("--out", default=str(REPO / "build" / "deck" / "sample"))
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    # read the four libraries
    layout = db.Layout()
    for flavour in FLAVOURS:
        layout.read(str(GDS_DIR / f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    boundary = layout.layer(*BOUNDARY)
    row = round(ROW_NM / 1000 / layout.dbu)
    masters = []
    for cell in layout.each_cell():
        outline = db.Region(cell.begin_shapes_rec(boundary)).merged().bbox()
        if not outline.empty() and outline.height() == row:
            masters.append((cell.name, cell.cell_index(), outline))
    masters.sort()
    print(f"pair-sample: {len(masters)} single-row masters in {len(FLAVOURS)} libraries", flush=True)

    # survey the master edges
    contacts, line_ends = edge_survey(layout, masters)
    print(f"pair-sample: {2 * len(masters)} edges, {len(contacts)} with a signal contact, nearest centre "
          f"{min(contacts):.1f} nm, {sum(value < 54 for value in contacts)} edges nearer than 54 nm", flush=True)
    print(f"pair-sample: {sum(value < 90 for value in line_ends)} edges with a facing M1 line end nearer than 90 nm, "
          f"nearest {min(line_ends):.1f} nm, {sum(value < 45 for value in line_ends)} nearer than 45 nm", flush=True)

    # draw the ordered pairs
    # Each pair gets a row of its own with an empty row above it, so no pair sees another.
    generator = random.Random(arguments.seed)
    top = layout.create_cell("pair_sample")
    pairs = []
    for index in range(arguments.pairs):
        left, right = generator.choice(masters), generator.choice(masters)
        left_flip, right_flip = generator.random() < 0.5, generator.random() < 0.5
        row_orientation = generator.choice(("N", "FS"))
        bottom, x = 2 * index * row, 0
        names = []
        for (name, cell_index, outline), flip in ((left, left_flip), (right, right_flip)):
            if row_orientation == "N":
                trans = db.Trans(db.Trans.M90, x + outline.right, bottom) if flip else db.Trans(0, False, x - outline.left, bottom)
                names.append(f"{name}:{'FN' if flip else 'N'}")
            else:
                trans = db.Trans(db.Trans.R180, x + outline.right, bottom + outline.top) if flip else \
                    db.Trans(db.Trans.M0, x - outline.left, bottom + outline.top)
                names.append(f"{name}:{'S' if flip else 'FS'}")
            top.insert(db.CellInstArray(cell_index, trans))
            x += outline.width()
        pairs.append((names[0], names[1], row_orientation, left[2].width()))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    gds = folder / "pair_sample.gds"
    layout.write(str(gds), options)
    print(f"pair-sample: {len(pairs)} ordered pairs (seed {arguments.seed}) in {gds}", flush=True)

    # run the deck
    started = time.time()
    markers_path = folder / "pair_sample.tsv"
    result = subprocess.run([str(REPO / "deck" / "run_deck.sh"), str(gds), "pair_sample", str(markers_path)])
    if result.returncode:
        sys.exit(f"pair-sample: error: the deck run failed (exit {result.returncode})")
    seconds = time.time() - started

    # map every marker to its pair
    flagged = collections.defaultdict(set)
    for line in markers_path.read_text().splitlines():
        if line.startswith("#") or line.startswith("rule\t"):
            continue
        rule, x1, y1, x2, y2 = line.split("\t")
        centre_y = (float(y1) + float(y2)) / 2 / layout.dbu
        index, inside = divmod(centre_y, 2 * row)
        boundary_x = pairs[int(index)][3] * layout.dbu
        if inside >= row or not float(x1) <= boundary_x <= float(x2):
            sys.exit(f"pair-sample: error: marker {line!r} lies on no pair boundary")
        flagged[int(index)].add(rule)

    # write the verdicts and the shares
    with open(folder / "pair_verdicts.tsv", "w") as handle:
        handle.write("# deck verdicts on the sampled pairs, written by tests/deck/pair_sample.py\n")
        handle.write("left\tright\trow\trules\n")
        for index, (left, right, row_orientation, _) in enumerate(pairs):
            handle.write(f"{left}\t{right}\t{row_orientation}\t{','.join(sorted(flagged[index])) or '-'}\n")
    total = len(pairs)
    print(f"pair-sample: deck ran in {seconds:.0f} s on {2 * total} cells")
    print("pair-sample: rule        pairs  share    95% interval")
    for rule in RULES + ("any",):
        hits = sum(1 for rules in flagged.values() if rule in rules or (rule == "any" and rules))
        low, high = wilson(hits, total)
        print(f"pair-sample: {rule:10s} {hits:6d}  {100 * hits / total:5.2f}%  {100 * low:5.2f}% to {100 * high:5.2f}%")
    for orientation in ("N", "FS"):
        subset = [index for index, pair in enumerate(pairs) if pair[2] == orientation]
        hits = sum(1 for index in subset if flagged[index])
        print(f"pair-sample: rows {orientation:2s}    {hits:6d} of {len(subset)} flagged")


if __name__ == "__main__":
    main()
