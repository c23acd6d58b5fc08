#!/usr/bin/env python3
# Deliberate test bug: moves one signal pin of a DEF to the middle of the north edge
# Usage: tests/faults/pin_to_north.py DEF PIN

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_to_north.py DEF PIN")
    path, pin = sys.argv[1:]
    with open(path) as file:
        text = file.read()

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        sys.exit(f"pin_to_north: {path} has no DIEAREA")
    x_min, _, x_max, y_max = (int(value) for value in die.groups())
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # The pin's shape is kept, and its top touches the die's top
    entry = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET [^;]*?\+ LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)"
                       r"[^;]*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \) \w+)", re.M)
    found = entry.search(text)
    if not found:
        sys.exit(f"pin_to_north: no placed pin {pin} in {path}")
    x = (x_min + x_max) // 2
    y = y_max - int(found.group(2))
    text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(3)}" + text[found.end():]

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    print(f"pin_to_north: {pin} now at {x / units:.3f} {y / units:.3f} um in {path}")


main()
