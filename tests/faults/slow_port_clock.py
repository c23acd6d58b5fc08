#!/usr/bin/env python3
# Deliberate test bug: puts a 200 kohm wire into the clock pin of the register behind an output port
# Usage: tests/faults/slow_port_clock.py PORT SPEF...

import os
import re
import sys

OHMS = 200000.0


def net_of(text, pin):
    """Start and end of the D_NET that loads pin."""
    found = re.search(r"^\*I " + re.escape(pin) + r" I ", text, re.M)
    if not found:
        sys.exit(f"slow_port_clock: no net reaches {pin}")
    start = text.rfind("\n*D_NET ", 0, found.start()) + 1
    return start, text.index("\n*END", start)


def driver(text, start, end):
    found = re.search(r"^\*I (\S+):(\w+) O \*D (\w+)", text[start:end], re.M)
    if not found:
        sys.exit(f"slow_port_clock: the net at line {text.count(chr(10), 0, start) + 1} has no cell driving it")
    return found.groups()


def plant(path, port):
    with open(path) as file:
        text = file.read()
    names = {name: number for number, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M)}

    # Back from the port through buffers and inverters
    port_net = names.get(port, port)
    start = text.find(f"\n*D_NET {port_net} ") + 1
    if not start:
        sys.exit(f"slow_port_clock: no net {port} in {path}")
    end = text.index("\n*END", start)
    for _ in range(32):
        instance, pin, master = driver(text, start, end)
        if not re.match(r"(CK)?(BUF|INV)|HB", master):
            break
        start, end = net_of(text, f"{instance}:A")
    else:
        sys.exit(f"slow_port_clock: no register within 32 cells of {port}")
    if not re.match(r"(SDF|DFF)", master):
        sys.exit(f"slow_port_clock: {port} comes from {instance} ({master}), not a register")

    # The resistor that ends on the register's clock pin
    start, end = net_of(text, f"{instance}:CLK")
    resistor = re.compile(r"^(\d+ (?:\S+ " + re.escape(instance) + r":CLK|" + re.escape(instance) + r":CLK \S+) )(\S+)", re.M)
    found = resistor.search(text, start, end)
    if not found:
        sys.exit(f"slow_port_clock: no resistor reaches {instance}:CLK in {path}")
    text = text[:found.start()] + f"{found.group(1)}{OHMS:g}" + text[found.end():]

    # A new file, renamed over the old one, so that a linked copy is left alone
    with open(path + ".fault", "w") as file:
        file.write(text)
    os.replace(path + ".fault", path)
    name = next((name for name, number in names.items() if number == instance), instance).replace("\\", "")
    print(f"slow_port_clock: {name}/CLK behind {port} through {OHMS:g} ohm, was {found.group(2)}, in {path}")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: slow_port_clock.py PORT SPEF...")
    for path in sys.argv[2:]:
        plant(path, sys.argv[1])


main()
