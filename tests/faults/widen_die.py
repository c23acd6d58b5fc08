#!/usr/bin/env python3
# Deliberate test bug: moves the north-east corner of a DEF's die out by DX and DY database units
# Usage: tests/faults/widen_die.py DEF DX DY

import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: widen_die.py DEF DX DY")
    path, dx, dy = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    with open(path) as file:
        text = file.read()

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"widen_die: {path} has no DIEAREA of two corners")
    x_min, y_min, x_max, y_max = (int(value) for value in die.groups())
    text = text[:die.start()] + f"DIEAREA ( {x_min} {y_min} ) ( {x_max + dx} {y_max + dy} ) ;" + text[die.end():]

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    print(f"widen_die: die of {path} now ( {x_min} {y_min} ) ( {x_max + dx} {y_max + dy} )")


main()
