#!/usr/bin/env python3
# Deliberate test bug: reconnects one pin of the register behind an output port of a netlist
# Usage: tests/faults/rewire_register.py NETLIST PORT PIN [NET]
# Without NET the pin is left open.

import os
import re
import sys

OUTPUT_PINS = ("Y", "Q", "QN")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: rewire_register.py NETLIST PORT PIN [NET]")
    path, port, pin = sys.argv[1:4]
    net = sys.argv[4] if len(sys.argv) == 5 else ""
    with open(path) as file:
        text = file.read()

    # Drivers of every net
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    drivers = {}
    for match in instance.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(connection.findall(match.group(3)))
        for name in OUTPUT_PINS:
            if pins.get(name):
                drivers[pins[name]] = (match, pins)

    # Back from the port through buffers and inverters
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    current = aliases.get(port, port)
    for _ in range(32):
        if current not in drivers:
            sys.exit(f"rewire_register: no cell drives {current} on the way back from {port}")
        match, pins = drivers[current]
        if pin in pins:
            break
        if not re.match(r"(CK)?(BUF|INV)|HB", match.group(1)):
            sys.exit(f"rewire_register: {match.group(2)} ({match.group(1)}) drives {port} and has no pin {pin}")
        current = aliases.get(pins["A"], pins["A"])
    else:
        sys.exit(f"rewire_register: no register within 32 cells of {port}")

    register = match.group(0)
    changed = re.sub(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", register, count=1)
    text = text[:match.start()] + changed + text[match.end():]

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    print(f"rewire_register: {match.group(2).strip()} ({match.group(1)}) behind {port} has {pin} "
          f"{'on ' + net if net else 'open'}, was {pins[pin]}")


main()
