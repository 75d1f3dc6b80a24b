#!/usr/bin/env python3
# Marker list from a KLayout report

import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")


def fail(message):
    print(f"markers_tsv: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        fail("usage: markers_tsv.py REPORT.lyrdb DECK GDS TOP OUT.tsv")
    report, deck, gds, top, out = sys.argv[1:]

    # read the report
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    if root.findtext("top-cell") != top:
        fail(f"{report} reports on {root.findtext('top-cell')!r}, not on {top!r}")
    rules = [category.findtext("name") for category in root.iterfind("categories/category")]
    if not rules:
        fail(f"{report} declares no rule, so the deck did not run to its end")
    items = root.find("items")
    if items is None:
        fail(f"{report} has no item list")

    # convert every marker to its box
    markers = []
    for item in items.iterfind("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        if rule not in rules:
            fail(f"{report} has a marker of undeclared rule {rule!r}")
        cell = (item.findtext("cell") or top).split(":")[0]
        if cell != top:
            fail(f"{report} has a {rule} marker in cell {cell!r}; the deck must report in {top!r}")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in POINT.findall(text)]
        if len(points) < 2:
            fail(f"{report} has a {rule} marker that does not parse: {text!r}")
        xs, ys = zip(*points)
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    markers.sort(key=lambda marker: (marker[0], marker[2], marker[1], marker[4], marker[3]))

    # write the list
    with open(deck, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    with open(out, "w") as handle:
        handle.write("# abutfix deck markers\n")
        handle.write(f"# deck {digest}\n")
        handle.write(f"# layout {gds}  top {top}\n")
        handle.write("rule\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for rule, x1, y1, x2, y2 in markers:
            handle.write(f"{rule}\t{x1:.3f}\t{y1:.3f}\t{x2:.3f}\t{y2:.3f}\n")

    counts = ", ".join(f"{rule} {sum(marker[0] == rule for marker in markers)}" for rule in rules)
    print(f"markers_tsv: {len(markers)} markers ({counts})")


if __name__ == "__main__":
    main()
