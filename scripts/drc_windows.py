#!/usr/bin/env python3
"""Windows that a sign-off DRC run checked: scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT DRC_FOLDER...

Sign-off runs the deck on windows of about 10 um, each cut from the GDS with
a margin, and keeps each cut as drc/windowN.gds. A window is found from the
cut's shapes on the layers that hold only short shapes. The fullest of those
layers spans the window and its margin. Prints each folder's windows as
column:line, and then how many the folders cover together. Run it with
$PYTHON_EXE, which has the klayout module.
"""
import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
SHORT_UM = 12.0


def window_of(path, width, height, columns, lines):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > SHORT_UM or box.height() > SHORT_UM:
            continue
        if best is None or box.area() > best.area():
            best = box
    if best is None:
        raise SystemExit(f"drc_windows: {path} has no layer of short shapes to place it by")
    column = min(columns - 1, int(best.center().x / (width / columns)))
    line = min(lines - 1, int(best.center().y / (height / lines)))
    return column, line


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    covered = set()
    for folder in sys.argv[3:]:
        cuts = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not cuts:
            raise SystemExit(f"drc_windows: no window cuts in {folder}/drc")
        found = {window_of(path, width, height, columns, lines) for path in cuts}
        if len(found) != len(cuts):
            raise SystemExit(f"drc_windows: {len(cuts)} cuts in {folder} gave {len(found)} windows")
        new = found - covered
        covered |= found
        print(f"{folder}: {len(found)} windows, {len(new)} new, "
              + " ".join(f"{column}:{line}" for column, line in sorted(found)))
    print(f"together {len(covered)} of {columns * lines} windows")


main()
