#!/usr/bin/env python3
# Deliberate test bug: gives one spare cell of a DEF another cell type with the same pins
# Usage: tests/faults/swap_spare_type.py DEF INSTANCE MASTER

import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_spare_type.py DEF INSTANCE MASTER")
    path, instance, master = sys.argv[1:]
    with open(path) as file:
        text = file.read()

    entry = re.compile(r"(^\s*- " + re.escape(instance) + r" )(\S+)", re.M)
    found = entry.search(text)
    if not found:
        sys.exit(f"swap_spare_type: no component {instance} in {path}")
    text = text[:found.start(2)] + master + text[found.end(2):]

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    print(f"swap_spare_type: {instance} is now {master} (was {found.group(2)}) in {path}")


main()
