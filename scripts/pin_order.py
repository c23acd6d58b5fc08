#!/usr/bin/env python3
"""Pin order of the block from the final DEFs: scripts/pin_order.py [--against DEF] DEF... CSV

Writes one row per signal pin, edge by edge, north to south, with the layer
and the pin centre in um. The tile integrates against this file, so every
revision's DEF must give the same rows, and nothing is written if they differ.

A configuration with an outline of its own, such as the one-lane derivative,
is written to a file of its own and compared by interface with the layout
after --against: each edge must carry that layout's pins in the same order
and direction, less the upper bits of a bus that the configuration has
narrower (wt_data[255:128] at one lane).
"""
import csv
import re
import sys


def pins(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in block.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layer or not place:
            raise SystemExit(f"pin_order: pin {name} is not placed")
        x, y = int(place.group(1)), int(place.group(2))
        if x - die[0] <= units:
            edge = "west"
        elif die[2] - x <= units:
            edge = "east"
        else:
            raise SystemExit(f"pin_order: pin {name} at x {x / units} um is on neither the west nor the east edge")
        yield edge, y / units, name, direction.lower(), layer.group(1)


def rows(path):
    with open(path) as file:
        found = sorted(pins(file.read()), key=lambda row: (row[0] != "west", -row[1]))
    count = {"west": 0, "east": 0}
    table = []
    for edge, y, name, direction, layer in found:
        count[edge] += 1
        table.append([edge, count[edge], name, direction, layer, f"{y:.3f}"])
    return table


def bus_bit(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def bit_ranges(names):
    bits = {}
    for name in names:
        bus, bit = bus_bit(name)
        bits.setdefault(bus, []).append(bit)
    ranges = []
    for bus, found in sorted(bits.items()):
        found.sort(reverse=True)
        start = end = found[0]
        for bit in found[1:] + [None]:
            if bit is not None and bit == end - 1:
                end = bit
                continue
            ranges.append(f"{bus}[{start}]" if start == end else f"{bus}[{start}:{end}]")
            if bit is not None:
                start = end = bit
    return ranges


def by_interface(table, reference, reference_path):
    """Differences from the reference's pins, and the reference's pins that the table lacks."""
    problems = []
    theirs = {row[2]: row for row in reference}
    kept = {row[2] for row in table}
    highest = {}
    for row in table:
        bus, bit = bus_bit(row[2])
        if bit is not None:
            highest[bus] = max(highest.get(bus, bit), bit)
    lacking = []
    for row in reference:
        if row[2] in kept:
            continue
        bus, bit = bus_bit(row[2])
        if bit is not None and bus in highest and bit > highest[bus]:
            lacking.append(row[2])
        else:
            problems.append(f"{row[2]} of {reference_path} is missing")
    for row in table:
        if row[2] not in theirs:
            problems.append(f"{row[2]} is not a pin of {reference_path}")
        elif (row[0], row[3]) != (theirs[row[2]][0], theirs[row[2]][3]):
            problems.append(f"{row[2]} is an {row[3]} on the {row[0]} edge, "
                            f"an {theirs[row[2]][3]} on the {theirs[row[2]][0]} edge in {reference_path}")
    for edge in ("west", "east"):
        mine = [row[2] for row in table if row[0] == edge]
        wanted = [row[2] for row in reference if row[0] == edge and row[2] in kept]
        for index, (found, expected) in enumerate(zip(mine, wanted)):
            if found != expected:
                problems.append(f"{edge} pin {index + 1} is {found} where {reference_path} has {expected}")
                break
    return problems, lacking


def main():
    arguments = sys.argv[1:]
    reference_path = None
    if arguments[:1] == ["--against"]:
        if len(arguments) < 2:
            raise SystemExit("usage: scripts/pin_order.py [--against DEF] DEF... CSV")
        reference_path, arguments = arguments[1], arguments[2:]
    if len(arguments) < 2:
        raise SystemExit("usage: scripts/pin_order.py [--against DEF] DEF... CSV")
    definitions, output = arguments[:-1], arguments[-1]
    if not output.endswith(".csv"):
        raise SystemExit(f"pin_order: the last argument must be the CSV to write, not {output}")

    # Every layout against the first
    tables = [rows(path) for path in definitions]
    first = tables[0]
    differences = []
    for path, table in zip(definitions[1:], tables[1:]):
        if len(table) != len(first):
            differences.append(f"{path} has {len(table)} signal pins, {definitions[0]} has {len(first)}")
        for mine, theirs in zip(first, table):
            if mine != theirs:
                differences.append(f"{path} gives {','.join(map(str, theirs))} "
                                   f"where {definitions[0]} gives {','.join(map(str, mine))}")
    if differences:
        for line in differences[:20]:
            print(f"pin_order: {line}")
        raise SystemExit(f"pin_order: FAIL, {len(differences)} differences between the layouts; {output} not written")

    # The first layout against the reference, by interface
    lacking = []
    if reference_path:
        problems, lacking = by_interface(first, rows(reference_path), reference_path)
        if problems:
            for line in problems[:20]:
                print(f"pin_order: {line}")
            raise SystemExit(f"pin_order: FAIL, {len(problems)} differences from {reference_path}; {output} not written")

    with open(output, "w", newline="") as file:
        out = csv.writer(file, lineterminator="\n")
        out.writerow(["# generated by scripts/pin_order.py from the final DEF; do not edit"])
        out.writerow(["edge", "order", "pin", "direction", "layer", "y_um"])
        out.writerows(first)
    west = sum(row[0] == "west" for row in first)
    print(f"pin_order: {west} west and {len(first) - west} east pins, the same in {len(definitions)} layouts")
    if reference_path:
        print(f"pin_order: in the order of {reference_path} by interface, without {', '.join(bit_ranges(lacking)) or 'any pin'}")


main()
