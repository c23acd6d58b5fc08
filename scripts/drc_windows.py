#!/usr/bin/env python3
"""Windows that a sign-off DRC run checked:
scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT [--patch DEF NETS] DRC_FOLDER...

Sign-off runs the deck on windows of about 10 um, each cut from the GDS with
a margin, and keeps each cut as drc/windowN.gds. A window is found from the
cut's shapes on the layers that hold only short shapes. The fullest of those
layers spans the window and its margin. Prints each folder's windows as
column:line, and then how many the folders cover together. With --patch,
the windows that hold a wire of the nets listed in NETS (one name a line) or
a cell named patch_* in DEF are listed too, and the script fails while the
folders leave one of them unchecked. Run it with $PYTHON_EXE, which has the
klayout module.
"""
import glob
import math
import os
import re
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


def patch_windows(def_path, nets_path, width, height, columns, lines):
    with open(nets_path) as file:
        names = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    with open(def_path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    boxes = []
    found = set()
    for entry in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        last = None
        entry = re.sub(r"RECT \( [^)]*\)", "", entry)
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", entry):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            boxes.append((x, y))
            last = (x, y)
    if found != names:
        raise SystemExit(f"drc_windows: {def_path} lacks the nets {sorted(names - found)}")
    for x, y in re.findall(r"^\s*- patch_\S+ \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        boxes.append((int(x), int(y)))
    windows = set()
    for x, y in boxes:
        column = min(columns - 1, int(x / units / (width / columns)))
        line = min(lines - 1, int(y / units / (height / lines)))
        windows.add((column, line))
    return windows


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 3:
        raise SystemExit(__doc__)
    width, height = float(arguments[0]), float(arguments[1])
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    folders = arguments[2:]
    wanted = None
    if folders[0] == "--patch":
        if len(folders) < 4:
            raise SystemExit(__doc__)
        wanted = patch_windows(folders[1], folders[2], width, height, columns, lines)
        folders = folders[3:]
    covered = set()
    for folder in folders:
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
    if wanted is not None:
        missing = wanted - covered
        print(f"patch: {len(wanted)} windows, {len(wanted) - len(missing)} checked, unchecked "
              + (" ".join(f"{column}:{line}" for column, line in sorted(missing)) or "none"))
        if missing:
            raise SystemExit(1)


main()
