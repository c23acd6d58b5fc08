#!/usr/bin/env python3
# Deliberate test bug: one bit of an output port of the top RTL module is inverted while a condition on its parameters holds
# Usage: tests/faults/flip_port_bit.py RTL_FILE PORT BIT CONDITION, for example rtl/utrera_cbd.sv wt_data 48 'LANES == 1'

import os
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: flip_port_bit.py RTL_FILE PORT BIT CONDITION")
    path, port, bit, condition = sys.argv[1:]
    if not bit.isdigit():
        sys.exit(f"flip_port_bit: bit {bit} is not a number")
    with open(path) as file:
        text = file.read()

    # The port list ends at the first line that starts with ");" after the module's name
    module = re.search(r"^module\s+(\w+)", text, re.M)
    header_end = re.compile(r"^\);", re.M).search(text, module.end()) if module else None
    if not header_end:
        sys.exit(f"flip_port_bit: no module with a port list in {path}")
    header, body = text[:header_end.end()], text[header_end.end():]
    declaration = re.search(r"\boutput\s+logic\s*(\[[^\]]*\])\s*" + re.escape(port) + r"\b", header)
    if not declaration:
        sys.exit(f"flip_port_bit: {port} is no output logic vector of {module.group(1)} in {path}")

    # Every use in the body, but not a named connection's pin, goes to the unchanged copy
    use = re.compile(r"(?<![.\w])" + re.escape(port) + r"\b")
    body, uses = use.subn(f"{port}_early", body)
    if uses == 0:
        sys.exit(f"flip_port_bit: {port} is not driven in the body of {module.group(1)}")
    flip = (f"\n\n  // Planted fault: {port}[{bit}] inverted while {condition}\n"
            f"  logic {declaration.group(1)} {port}_early;\n"
            f"  always_comb begin\n"
            f"    {port} = {port}_early;\n"
            f"    if ({condition})\n"
            f"      {port}[{bit}] = !{port}_early[{bit}];\n"
            f"  end")
    text = header + flip + body

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    plural = "" if uses == 1 else "s"
    print(f"flip_port_bit: {port}[{bit}] of {module.group(1)} inverted while {condition}, {uses} use{plural} renamed "
          f"to {port}_early in {path}")


main()
