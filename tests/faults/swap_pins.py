#!/usr/bin/env python3
# Deliberate test bug: swaps the places of two signal pins of a DEF
# Usage: tests/faults/swap_pins.py DEF PIN PIN

import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_pins.py DEF PIN PIN")
    path, *pins = sys.argv[1:]
    with open(path) as file:
        text = file.read()

    places = []
    for pin in pins:
        entry = re.compile(r"^\s*- " + re.escape(pin) + r" \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \) (\w+)", re.M)
        found = entry.search(text)
        if not found:
            sys.exit(f"swap_pins: no placed pin {pin} in {path}")
        places.append(found)

    # The later entry first, so that the earlier one's offsets still hold
    for found, other in sorted(zip(places, reversed(places)), key=lambda pair: -pair[0].start(1)):
        text = text[:found.start(1)] + f"{other.group(1)} ) {other.group(2)}" + text[found.end(2):]

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    print(f"swap_pins: {pins[0]} at {places[1].group(1)}, {pins[1]} at {places[0].group(1)} in {path}")


main()
