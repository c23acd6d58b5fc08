#!/usr/bin/env python3
"""Global-route congestion map of a layout as a PNG.

usage: congestion_map.py LAYOUT.def CONGESTION.rpt OUT.png

Draws the die, the macros (grey) and every gcell that the router's
congestion report lists with more usage than its adjusted capacity, from
yellow (one track over) through orange (two) to red (three or more). The
report lists only such gcells, so an empty map means no edge over the
adjusted capacity.
"""

import re
import struct
import sys
import zlib

PIXELS_PER_UM = 3
MACRO_WIDTHS = {"fakeram7_256x256": 33.25, "fakeram_256x128": 16.72}
MACRO_HEIGHT = 84.0
COLOURS = {1: (250, 220, 40), 2: (250, 140, 20), 3: (230, 30, 30)}


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    definition, report_path, output = sys.argv[1:]
    text = open(definition).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit("congestion_map: no units or die in the DEF")
    scale = float(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    macros = [(master, int(x) / scale, int(y) / scale)
              for master, x, y in re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text, re.M)
              if master in MACRO_WIDTHS]
    if not macros:
        sys.exit("congestion_map: no macros in the DEF")

    report = open(report_path).read()
    entries = re.findall(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         report, re.S)
    if "violation type" in report and len(entries) != report.count("violation type"):
        sys.exit("congestion_map: a report entry without capacity, usage or box")

    width = int(die_width * PIXELS_PER_UM) + 1
    height = int(die_height * PIXELS_PER_UM) + 1
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 * PIXELS_PER_UM), int(x1 * PIXELS_PER_UM)
        top, bottom = height - 1 - int(y1 * PIXELS_PER_UM), height - 1 - int(y0 * PIXELS_PER_UM)
        for y in range(max(top, 0), min(bottom, height - 1) + 1):
            for x in range(max(left, 0), min(right, width - 1) + 1):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    # Die edge, macros, then the congested gcells on top
    fill(0, 0, die_width, die_height, (90, 90, 90))
    fill(0.5, 0.5, die_width - 0.5, die_height - 0.5, (0, 0, 0))
    for master, x, y in macros:
        fill(x, y, x + MACRO_WIDTHS[master], y + MACRO_HEIGHT, (70, 70, 70))
        fill(x + 0.5, y + 0.5, x + MACRO_WIDTHS[master] - 0.5, y + MACRO_HEIGHT - 0.5, (45, 45, 45))
    over = {}
    for capacity, usage, x0, y0, x1, y1 in entries:
        excess = int(usage) - int(capacity)
        if excess <= 0:
            continue
        key = (x0, y0, x1, y1)
        over[key] = max(over.get(key, 0), excess)
    for (x0, y0, x1, y1), excess in over.items():
        fill(float(x0), float(y0), float(x1), float(y1), COLOURS[min(excess, 3)])

    write_png(output, pixels, width, height)
    print(f"congestion_map: {len(over)} gcells over their adjusted capacity, {len(entries)} report entries, {output}")


if __name__ == "__main__":
    main()
