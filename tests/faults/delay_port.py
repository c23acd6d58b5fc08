#!/usr/bin/env python3
# Deliberate test bug: an output port of the top RTL module leaves one clk cycle later, through an extra register
# Usage: tests/faults/delay_port.py RTL_FILE PORT

import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: delay_port.py RTL_FILE PORT")
    path, port = sys.argv[1:]
    with open(path) as file:
        text = file.read()

    # The port list ends at the first line that starts with ");" after the module's name
    module = re.search(r"^module\s+(\w+)", text, re.M)
    header_end = re.compile(r"^\);", re.M).search(text, module.end()) if module else None
    if not header_end:
        sys.exit(f"delay_port: no module with a port list in {path}")
    header, body = text[:header_end.end()], text[header_end.end():]
    declaration = re.search(r"\boutput\s+logic\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\b", header)
    if not declaration:
        sys.exit(f"delay_port: {port} is no output logic port of {module.group(1)} in {path}")
    width = declaration.group(1) or ""

    # Every use in the body, but not a named connection's pin, goes to the early copy
    use = re.compile(r"(?<![.\w])" + re.escape(port) + r"\b")
    body, uses = use.subn(f"{port}_early", body)
    if uses == 0:
        sys.exit(f"delay_port: {port} is not driven in the body of {module.group(1)}")
    register = (f"\n\n  // Planted fault: {port} one clk cycle late\n"
                f"  logic {width + ' ' if width else ''}{port}_early;\n"
                f"  always_ff @(posedge clk) {port} <= {port}_early;")
    text = header + register + body

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    plural = "" if uses == 1 else "s"
    print(f"delay_port: {port} of {module.group(1)} one clk cycle late, {uses} use{plural} renamed to {port}_early "
          f"in {path}")


main()
