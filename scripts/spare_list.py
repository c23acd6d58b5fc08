#!/usr/bin/env python3
"""Spare cells of the final layouts: scripts/spare_list.py REVISION=DEF... CSV

Writes one row per spare cell, with its revision, cluster, region, cell type,
instance name, lower-left corner in um and whether a change has used it, for
an ECO to pick from. A spare is free while its only net, its clock aside,
is its cluster's tie-low net. A second file, named like the first with
_left, counts the free and used spares of each revision by region and type. The regions are those of
the spare cell plan, found from the macro row, and a cell lies in the region
of its centre, as the floorplan check counts it.
"""
import csv
import os
import re
import sys

ROW_HEIGHT = 270


def macro_sizes(names):
    sizes = {}
    for name in names:
        path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", f"{name}.lef")
        with open(path) as file:
            found = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", file.read(), re.M)
        if not found:
            raise SystemExit(f"spare_list: no SIZE in {path}")
        sizes[name] = tuple(float(value) for value in found.groups())
    return sizes


def cell_widths():
    widths = {}
    for flavour in ("L", "R", "SL"):
        path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        with open(path) as file:
            found = re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY", file.read(), re.M | re.S)
        if not found:
            raise SystemExit(f"spare_list: no cell sizes in {path}")
        widths.update((name, float(width)) for name, width in found)
    return widths


def regions(text, units):
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise SystemExit("spare_list: the DEF has no rows")
    core_x0 = min(int(x) for x, _, _, _ in rows)
    core_y0 = min(int(y) for _, y, _, _ in rows)
    core_x1 = max(int(x) + int(count) * int(step) for x, _, count, step in rows)
    core_y1 = max(int(y) for _, y, _, _ in rows) + ROW_HEIGHT
    placed = re.findall(r"^\s*- \S+ (fakeram\S*) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    sizes = macro_sizes({master for master, _, _, _ in placed})
    macros = []
    for master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units), master))
    macros.sort()
    if not macros:
        raise SystemExit("spare_list: the DEF places no macro")
    row_bottom = min(macro[1] for macro in macros)
    library_east = max(macro[2] for macro in macros if macro[4] == "fakeram7_256x256")
    found = {
        "west": [(core_x0, core_y0, macros[0][0], core_y1)],
        "library_band": [(macros[0][0], core_y0, library_east, row_bottom)],
        "gather_band": [(library_east, core_y0, macros[-1][2], row_bottom)],
        "east": [(macros[-1][2], core_y0, core_x1, core_y1)],
        "library_channels": [],
        "gather_channels": [],
    }
    for west, east in zip(macros, macros[1:]):
        if east[0] > west[2]:
            name = "library_channels" if east[0] < library_east else "gather_channels"
            found[name].append((west[2], row_bottom, east[0], core_y1))
    return found


def region_of(boxes, x, y):
    for name, shapes in boxes.items():
        for x0, y0, x1, y1 in shapes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
    return "outside"


def connections(text):
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise SystemExit("spare_list: the DEF has no NETS section")
    found = {}
    for entry in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if pin != "CLK":
                found.setdefault(instance.replace("\\", ""), set()).add(name)
    return found


def spares(revision, path):
    with open(path) as file:
        text = file.read()
    nets = connections(text)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    boxes = regions(text, units)
    cells = re.findall(r"^\s*- (spare_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not cells:
        raise SystemExit(f"spare_list: {path} has no spare cells")
    widths = cell_widths()
    rows = []
    for name, master, x, y in cells:
        if master not in widths:
            raise SystemExit(f"spare_list: no size for {master}")
        centre_x = int(x) + round(widths[master] * units / 2)
        centre_y = int(y) + ROW_HEIGHT // 2
        found = re.match(r"spare_(.+?)_(tie_low|[A-Za-z0-9]+_\d+)$", name)
        if not found:
            raise SystemExit(f"spare_list: cannot read the cluster of {name}")
        cluster = found.group(1)
        use = "free" if nets.get(name, set()) <= {f"spare_{cluster}_zero"} else "used"
        rows.append([revision, cluster, region_of(boxes, centre_x, centre_y), master, name,
                     f"{int(x) / units:.3f}", f"{int(y) / units:.3f}", use])
    return sorted(rows, key=lambda row: (row[0], float(row[5]), row[1], row[4]))


def main():
    if len(sys.argv) < 3 or any("=" not in argument for argument in sys.argv[1:-1]):
        raise SystemExit("usage: spare_list.py REVISION=DEF... CSV")
    rows = []
    for argument in sys.argv[1:-1]:
        revision, path = argument.split("=", 1)
        rows += spares(revision, path)
    with open(sys.argv[-1], "w", newline="") as file:
        file.write("# Generated by scripts/spare_list.py from the final layouts (make spare-list); do not edit\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["revision", "cluster", "region", "cell", "instance", "x_um", "y_um", "use"])
        writer.writerows(rows)
    counts = {}
    for revision, _, region, master, _, _, _, use in rows:
        entry = counts.setdefault((revision, region, master), {"free": 0, "used": 0})
        entry[use] += 1
    left = re.sub(r"(\.csv)?$", "_left.csv", sys.argv[-1], count=1)
    with open(left, "w", newline="") as file:
        file.write("# Generated by scripts/spare_list.py from the final layouts (make spare-list); do not edit\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["revision", "region", "cell", "free", "used"])
        for (revision, region, master), entry in sorted(counts.items()):
            writer.writerow([revision, region, master, entry["free"], entry["used"]])
    used = sum(1 for row in rows if row[7] == "used")
    print(f"spare_list: {len(rows)} spare cells written to {sys.argv[-1]}, {used} used; counts left in {left}")


main()
