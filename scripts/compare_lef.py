#!/usr/bin/env python3
"""Compares the abstracts of two revisions: scripts/compare_lef.py LEF LEF

The tile places either revision in the same slot, so the size and every pin
(name, direction, use, and each shape with its layer) must be equal. Any
difference is listed and fails the run.
"""
import re
import sys


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    for statement in re.split(r";|\n", text):
        words = statement.split()
        if words:
            yield words


def read(path):
    """The macro's size and its pins, each as direction, use and a set of shapes."""
    with open(path) as file:
        lines = list(statements(file.read()))
    macros = {}
    macro = pin = layer = None
    in_port = False
    for words in lines:
        keyword = words[0]
        if keyword == "MACRO":
            macro = macros.setdefault(words[1], {"size": None, "pins": {}})
        elif macro is None:
            continue
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1]
        elif pin is not None and keyword == "PORT":
            in_port = True
            layer = None
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword in ("RECT", "POLYGON"):
            numbers = [round(float(word), 4) for word in words[1:] if word not in ("MASK", "ITERATE")]
            pin["shapes"].add((layer, keyword, tuple(numbers)))
        elif in_port and keyword == "VIA":
            pin["shapes"].add((words[-1], "VIA", tuple(round(float(word), 4) for word in words[1:3])))
        elif keyword == "END":
            if in_port and len(words) == 1:
                in_port = False
            elif pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
    if len(macros) != 1:
        raise SystemExit(f"compare_lef: {path} holds {len(macros)} macros, expected one")
    return next(iter(macros.items()))


def shape_text(shape):
    layer, kind, numbers = shape
    return f"{kind} {layer} {' '.join(f'{number:g}' for number in numbers)}"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scripts/compare_lef.py LEF LEF")
    first_path, second_path = sys.argv[1:]
    first_name, first = read(first_path)
    second_name, second = read(second_path)
    differences = []

    if first_name != second_name:
        differences.append(f"macro {first_name} against {second_name}")
    if first["size"] is None or second["size"] is None:
        differences.append("a macro has no SIZE")
    elif first["size"] != second["size"]:
        differences.append(f"size {first['size'][0]:g} x {first['size'][1]:g} um "
                           f"against {second['size'][0]:g} x {second['size'][1]:g} um")

    # Pins
    for name in sorted(first["pins"].keys() - second["pins"].keys()):
        differences.append(f"pin {name} only in {first_path}")
    for name in sorted(second["pins"].keys() - first["pins"].keys()):
        differences.append(f"pin {name} only in {second_path}")
    for name in sorted(first["pins"].keys() & second["pins"].keys()):
        mine, theirs = first["pins"][name], second["pins"][name]
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                differences.append(f"pin {name}: {key} {mine[key]} against {theirs[key]}")
        if not mine["shapes"]:
            differences.append(f"pin {name} has no shape in {first_path}")
        for shape in sorted(mine["shapes"] - theirs["shapes"]):
            differences.append(f"pin {name}: {shape_text(shape)} only in {first_path}")
        for shape in sorted(theirs["shapes"] - mine["shapes"]):
            differences.append(f"pin {name}: {shape_text(shape)} only in {second_path}")

    pins = len(first["pins"])
    shapes = sum(len(pin["shapes"]) for pin in first["pins"].values())
    if differences:
        for line in differences[:40]:
            print(f"compare_lef: {line}")
        raise SystemExit(f"compare_lef: FAIL, {len(differences)} differences")
    print(f"compare_lef: pass, {first_name} {first['size'][0]:g} x {first['size'][1]:g} um, "
          f"{pins} pins with {shapes} shapes, the same in both")


main()
