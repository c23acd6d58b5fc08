#!/usr/bin/env python3
"""Scan chains of a netlist, as plusargs for the shift bench: scan_chains.py NETLIST [CHAIN_LIST]."""

import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not ports:
        sys.exit(f"scan_chains.py: {path} declares no scan_in bus")
    chains = int(ports.group(1)) + 1
    body = text[text.index(";") + 1:]
    loads = {}
    outputs = {}
    cells = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
    for match in instance.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        cells[name] = master
        for pin_name, net in pin.findall(pins):
            if not net:
                continue
            if pin_name in OUTPUT_PINS:
                outputs.setdefault(name, []).append((net, pin_name))
            else:
                loads.setdefault(net, []).append((name, pin_name))
    aliases = {}
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases.setdefault(net, []).append(port)
    return chains, cells, loads, outputs, aliases


def next_element(net, cells, loads, outputs, aliases):
    """Scan input or scan output port that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in aliases.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        if net.startswith("scan_out["):
            found.append(("port", net, parity))
        for name, pin_name in loads.get(net, []):
            master = cells[name]
            if pin_name == "SI":
                found.append(("flop", name, parity))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                inverting = 1 if re.match(r"(INV|CKINV)", master) else 0
                for output, _ in outputs.get(name, []):
                    queue.append((output, parity ^ inverting))
    return found


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: scan_chains.py NETLIST [CHAIN_LIST]")
    chains, cells, loads, outputs, aliases = read_netlist(sys.argv[1])

    plusargs = []
    lengths = []
    problems = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        members = set()
        while True:
            found = next_element(net, cells, loads, outputs, aliases)
            if len(found) != 1:
                problems.append(f"chain {chain}: {len(found)} scan loads after element {length}")
                break
            kind, name, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {name}")
                break
            if name in members:
                problems.append(f"chain {chain} loops at {name}")
                break
            members.add(name)
            length += 1
            if len(outputs.get(name, [])) != 1:
                problems.append(f"chain {chain}: {name} has {len(outputs.get(name, []))} outputs")
                break
            net, pin_name = outputs[name][0]
            if pin_name == "QN":
                parity ^= 1
        lengths.append(length)
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={parity}"]
        print(f"chain {chain}: {length} flops, {'inverting' if parity else 'non-inverting'}", file=sys.stderr)

    # The flow's own record of the chains must agree with the netlist
    if len(sys.argv) == 3:
        recorded = {}
        with open(sys.argv[2]) as handle:
            for line in handle:
                match = re.match(r"chain (\d+) \S+ \S+ \S+ (\d+)", line)
                if match:
                    recorded[int(match.group(1))] = int(match.group(2))
        for chain in range(chains):
            if recorded.get(chain) != lengths[chain]:
                problems.append(f"chain {chain}: {lengths[chain]} flops in the netlist, {recorded.get(chain)} in {sys.argv[2]}")
        if len(recorded) != chains:
            problems.append(f"{len(recorded)} chains in {sys.argv[2]}, {chains} scan_in ports in the netlist")

    for problem in problems:
        print(f"scan_chains.py: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
