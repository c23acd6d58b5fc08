#!/usr/bin/env python3
# Deliberate test bug: moves every shape of one pin of a LEF abstract along y
# Usage: tests/faults/shift_lef_pin.py LEF PIN MICRONS

import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: shift_lef_pin.py LEF PIN MICRONS")
    path, pin, distance = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(path) as file:
        text = file.read()

    block = re.search(r"^\s*PIN " + re.escape(pin) + r"\s*$.*?^\s*END " + re.escape(pin) + r"\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"shift_lef_pin: no pin {pin} in {path}")

    def moved(rect):
        x0, y0, x1, y1 = rect.groups()
        y0, y1 = (f"{float(y) + distance:.4f}".rstrip("0").rstrip(".") for y in (y0, y1))
        return f"RECT {x0} {y0} {x1} {y1}"

    body, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", moved, block.group(0))
    if not count:
        sys.exit(f"shift_lef_pin: pin {pin} has no RECT in {path}")
    text = text[:block.start()] + body + text[block.end():]

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    print(f"shift_lef_pin: {count} shapes of {pin} moved {distance:g} um in {path}")


main()
