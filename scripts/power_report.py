#!/usr/bin/env python3
"""Usage: power_report.py SIGNOFF_RUN_DIR ROUTED_DEF OUT_DIR [CLOCK_PERIOD_NS]"""
import csv
import heapq
import json
import os
import re
import sys

TOLERANCE_MW = 0.1
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ASYNC", "ICG")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
MACRO_KINDS = {"u_page_library": "library", "u_gather_buffer": "gather"}
TOP_GROUPS = [("_", "unnamed synthesis cells"), ("input", "input buffers"), ("output", "output buffers"),
              ("rebuffer", "repair buffers"), ("split", "repair buffers"), ("load_slew", "repair buffers"),
              ("remap", "repair remapped gates"), ("hold", "hold buffers"), ("spare_", "spare cells"),
              ("patch_", "patch cells")]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"power_report: {message}")


def unit(name):
    if "." in name:
        return name.split(".")[0]
    for prefix, group in TOP_GROUPS:
        if name.startswith(prefix):
            return group
    return "other top-level"


def figure(report, name):
    node = report
    for key in ("checks", "power", "figures", name, "value"):
        if not isinstance(node, dict) or key not in node:
            fail(f"report.json has no checks.power.figures.{name}.value")
        node = node[key]
    if not isinstance(node, (int, float)):
        fail(f"report.json power figure {name} is not a number: {node!r}")
    return node


def open_input(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path)


def read_instances(path):
    rows = []
    with open_input(path) as tsv:
        if tsv.readline().rstrip("\n").split("\t") != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(tsv, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows.append((fields[0], fields[1], *(float(x) * 1e3 for x in fields[2:])))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    with open_input(path) as tcl:
        for number, line in enumerate(tcl, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    return activity


def read_clock_nets(path):
    # Returns the driver of each clock net and the clock net feeding each sink.
    drivers, inputs = {}, {}
    declared, seen, in_nets, head, connecting = None, 0, False, None, False
    with open_input(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if not in_nets:
                if text.startswith("NETS "):
                    in_nets, declared = True, int(text.split()[1])
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                head, start, clock, connecting, seen = [], number, False, True, seen + 1
            elif head is None:
                fail(f"{path}:{number}: line outside a net statement {text[:80]!r}")

            # connections end at the first option or the semicolon
            if connecting:
                head.append(re.split(r"[+;]", text)[0])
                connecting = re.search(r"[+;]", text) is None
            clock = clock or re.search(r"\+ USE CLOCK\b", text) is not None
            if not text.endswith(";"):
                continue
            tokens = " ".join(head).split()
            pairs = tokens[2:]
            if tokens[:1] != ["-"] or len(pairs) % 4 or any(pairs[i] != "(" or pairs[i + 3] != ")"
                                                           for i in range(0, len(pairs), 4)):
                fail(f"{path}:{start}: cannot parse net statement {' '.join(tokens)[:80]!r}")
            head = None
            if not clock:
                continue
            net, driver = tokens[1], None
            for i in range(0, len(pairs), 4):
                instance, pin = pairs[i + 1].replace("\\", ""), pairs[i + 2]
                if instance != "PIN" and pin not in OUTPUT_PINS:
                    inputs[instance] = net
                    continue
                if driver:
                    fail(f"{path}:{start}: clock net {net} has two drivers")
                driver = "port " + pin if instance == "PIN" else instance
            if not driver:
                fail(f"{path}:{start}: clock net {net} has no recognised driver")
            drivers[net] = driver
    if declared is None or seen != declared or not drivers:
        fail(f"{path}: read {seen} nets of {declared} declared, {len(drivers)} of them clock nets")
    return drivers, inputs


def table(out_dir, file_name, title, header, rows, limit=None):
    shown = rows[:limit]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *shown)]
    numeric = [re.fullmatch(r"-?[\d.]+", str(cell)) is not None for cell in rows[0]]
    print(f"\n{title}")
    for row in [header] + shown:
        print("  ".join(str(cell).rjust(width) if right else str(cell).ljust(width)
                        for cell, width, right in zip(row, widths, numeric)).rstrip())
    with open(os.path.join(out_dir, file_name), "w", newline="") as csv_file:
        csv.writer(csv_file).writerows([header] + rows)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: power_report.py SIGNOFF_RUN_DIR ROUTED_DEF OUT_DIR")
    run_dir, def_path, out_dir = sys.argv[1:4]
    period_ns = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0
    with open_input(os.path.join(run_dir, "report.json")) as report_file:
        report = json.load(report_file)
    total_mw = figure(report, "power_mw")
    workload_ns = figure(report, "workload_ns")
    workload_cycles = workload_ns / period_ns
    rows = read_instances(os.path.join(run_dir, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run_dir, "activity", "activity.tcl"))
    drivers, inputs = read_clock_nets(def_path)
    cells = {row[0]: row[1] for row in rows}

    # rows against report sums
    for column, name in ((2, "internal_power_mw"), (3, "switching_power_mw"), (4, "leakage_power_mw")):
        rows_mw, report_mw = sum(row[column] for row in rows), figure(report, name)
        if abs(rows_mw - report_mw) > TOLERANCE_MW:
            fail(f"instances.tsv sums to {rows_mw:.3f} mW against {name} {report_mw:.3f} mW")

    # clock tree roots
    clock_cells = {driver for driver in drivers.values() if not driver.startswith("port ")}
    missing = clock_cells - cells.keys()
    if missing:
        fail(f"clock cells not in instances.tsv: {' '.join(sorted(missing)[:5])}")

    def clock_root(cell):
        while not cells[cell].startswith("ICG"):
            cell = drivers.get(inputs.get(cell))
            if cell is None:
                fail("clock tree cell without a clock input net")
            if cell.startswith("port "):
                return cell
        return unit(cell)

    # classify instances
    parts = dict.fromkeys(["macro estimates", "macro clock pins", "macro switching", "macro leakage",
                           "clock network", "registers", "combinational", "cell leakage"], 0.0)
    groups, macros, others = {}, [], []
    for name, cell, internal, switching, leakage, total in rows:
        if cell.startswith("fakeram"):
            macros.append((name, internal, switching, leakage))
            parts["macro clock pins"] += internal
            parts["macro switching"] += switching
            parts["macro leakage"] += leakage
            continue
        if name in clock_cells:
            kind, part = ("clock gates" if cell.startswith("ICG") else "clock tree"), "clock network"
            group = (kind, unit(name) if kind == "clock gates" else clock_root(name))
        else:
            kind = part = "registers" if cell.startswith(SEQUENTIAL) else "combinational"
            group = (kind, unit(name))
        parts[part] += internal + switching
        parts["cell leakage"] += leakage
        if total:
            entry = groups.setdefault(group, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += internal + switching
            entry[2] += leakage
            others.append((total, name, cell, kind))
    if not macros:
        fail("instances.tsv has no macro rows")
    parts["macro estimates"] = total_mw - sum(row[5] for row in rows)
    residual = total_mw - sum(parts.values())
    if abs(residual) > TOLERANCE_MW:
        fail(f"parts add to {sum(parts.values()):.3f} mW against {total_mw:.3f} mW")
    macro_rows_mw = sum(macro[1] + macro[2] + macro[3] for macro in macros)
    if abs(figure(report, "macro_power_mw") - macro_rows_mw - parts["macro estimates"]) > TOLERANCE_MW:
        fail(f"macro estimates of {parts['macro estimates']:.3f} mW disagree with macro_power_mw")

    os.makedirs(out_dir, exist_ok=True)
    print(f"Power of {report.get('name', run_dir)}: {total_mw:.3f} mW over a workload of {workload_ns:.0f} ns"
          f" ({workload_cycles:.0f} cycles at {period_ns} ns)")

    # breakdown
    summary = [[part, f"{value:.3f}", f"{100 * value / total_mw:.1f}"] for part, value in parts.items()]
    summary += [["sum of parts", f"{sum(parts.values()):.3f}", ""],
                ["report power_mw", f"{total_mw:.3f}", ""], ["residual", f"{residual:.6f}", ""]]
    table(out_dir, "summary.csv", "Breakdown", ["part", "mW", "%"], summary)

    # logic groups
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    group_rows = [[kind, name, str(count), f"{dynamic:.3f}", f"{leakage:.4f}"]
                  for (kind, name), (count, dynamic, leakage) in ranked]
    table(out_dir, "groups.csv", f"Logic groups by internal and switching power (15 of {len(ranked)})",
          ["kind", "unit", "cells", "mW", "leakage mW"], group_rows, limit=15)

    # macros
    macro_rows, kinds = [], {}
    for name, internal, switching, leakage in sorted(macros):
        kind = MACRO_KINDS.get(unit(name))
        enable, clock = activity.get(name + ".ce_in"), activity.get(name + ".clk")
        if kind is None or enable is None or clock is None or clock[0] <= 0:
            fail(f"macro {name}: unknown kind or no ce_in and clk activity")
        cycles, edges = enable[1] * workload_cycles, clock[0] * workload_ns * 1e-9 / 2
        totals = kinds.setdefault(kind, [0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, cycles, edges, internal)):
            totals[index] += value
        macro_rows.append([name, kind, f"{enable[1]:.6f}", f"{cycles:.1f}", f"{edges:.0f}",
                           f"{internal:.4f}", f"{internal * workload_ns / edges:.4f}"])
    for kind, (count, cycles, edges, internal) in sorted(kinds.items()):
        macro_rows.append([f"all {count} {kind} macros", kind, "", f"{cycles:.1f}", f"{edges:.0f}",
                           f"{internal:.4f}", f"{internal * workload_ns / edges:.4f}"])
    table(out_dir, "macros.csv", "Macros (clock pin power is the internal power, pJ per rising clk edge)",
          ["instance", "kind", "ce_in duty", "enabled cycles", "clk edges", "clock pin mW", "pJ/edge"],
          macro_rows)
    for kind, (count, cycles, edges, internal) in sorted(kinds.items()):
        print(f"{kind}: enabled {cycles:.0f} of {count * workload_cycles:.0f} macro cycles")

    # largest instances
    largest = [[name, cell, kind, f"{total:.4f}"] for total, name, cell, kind in heapq.nlargest(20, others)]
    table(out_dir, "instances.csv", "Largest 20 instances outside the macros",
          ["instance", "cell", "kind", "mW"], largest)


if __name__ == "__main__":
    main()
