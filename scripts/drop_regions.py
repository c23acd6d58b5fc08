#!/usr/bin/env python3
"""Where a layout's cells and global-route congestion lie along the strip.

usage: drop_regions.py LAYOUT.def CONGESTION.rpt [PATTERN ...]

The strip is cut into the input region, the library row, the gather row and
the lane region by the macros' x extents, and each region into the macro row
and the band below it. Cells whose names contain a PATTERN are counted apart,
and so are the gcell edges of the congestion report.
"""

import re
import sys


def regions_of(macros):
    library = [m for m in macros if m[1].startswith("fakeram7_256x256")]
    gather = [m for m in macros if m[1].startswith("fakeram_256x128")]
    if not library or not gather:
        sys.exit("error: no library or gather macros in the DEF")
    library_left = min(m[2] for m in library)
    library_right = max(m[2] + m[4] for m in library)
    gather_left = min(m[2] for m in gather)
    gather_right = max(m[2] + m[4] for m in gather)
    row_bottom = min(m[3] for m in macros)
    return [
        ("input", -1.0, library_left),
        ("library", library_left, max(library_right, gather_left)),
        ("gather", max(library_right, gather_left), gather_right),
        ("lanes", gather_right, 1e9),
    ], row_bottom


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    def_text = open(sys.argv[1]).read()
    patterns = sys.argv[3:]

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        sys.exit("error: no DEF units")
    scale = float(units.group(1))

    # Macro sizes from their names: the kit's two macros are 84 um high
    widths = {"fakeram7_256x256": 33.25, "fakeram_256x128": 16.72}
    placed = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                        def_text, re.M)
    if not placed:
        sys.exit("error: no placed components in the DEF")
    macros = [(name, master, int(x) / scale, int(y) / scale, widths[master])
              for name, master, x, y, _ in placed if master in widths]
    regions, row_bottom = regions_of(macros)

    def region_of(x, y):
        for name, left, right in regions:
            if left <= x < right:
                return f"{name} {'row' if y >= row_bottom else 'band'}"
        return "outside"

    cells = {}
    marked = {}
    for name, master, x, y, _ in placed:
        if master in widths or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        where = region_of(int(x) / scale, int(y) / scale)
        cells[where] = cells.get(where, 0) + 1
        if any(pattern in name for pattern in patterns):
            marked[where] = marked.get(where, 0) + 1

    edges = {}
    report = open(sys.argv[2]).read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if "violation type" in report and not boxes:
        sys.exit("error: congestion report entries without boxes")
    for x0, y0, x1, y1 in boxes:
        where = region_of((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        edges[where] = edges.get(where, 0) + 1

    names = [f"{r} {part}" for r, _, _ in regions for part in ("row", "band")]
    print(f"{'region':14s} {'cells':>7s} {'marked':>7s} {'hot edges':>9s}")
    for name in names:
        print(f"{name:14s} {cells.get(name, 0):7d} {marked.get(name, 0):7d} {edges.get(name, 0):9d}")
    print(f"{'total':14s} {sum(cells.values()):7d} {sum(marked.values()):7d} {sum(edges.values()):9d}")


if __name__ == "__main__":
    main()
