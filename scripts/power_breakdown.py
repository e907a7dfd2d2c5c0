#!/usr/bin/env python3
"""Break a sign-off power run down by unit, class, register group and clock gate.

Reads power/instances.tsv, activity/activity.tcl and report.json from a
sign-off output folder and prints reStructuredText tables. Exits 2 when an
input is missing or a line cannot be read.
"""

import argparse
import collections
import json
import re
import sys

CORE_HZ = 160e6
FLOP_CELLS = ("sg13g2_sdfrbpq", "sg13g2_dfrbpq")
GATE_CELL = "sg13g2_slgcp"
MACRO_PREFIX = "RM_IHPSG13"
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clockgate|sram_clock_tap)|\.u_gate\.u_cell$|_gate\.u_cell$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class Unreadable(Exception):
    pass


def read_activity(path):
    activity = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                # the file ends in the Tcl that applies the values
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY.match(line.rstrip("\n"))
                if not match:
                    raise Unreadable(f"{path}:{number}: unread line")
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def read_instances(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:3] != ["instance", "cell", "internal_w"]:
                raise Unreadable(f"{path}: unexpected header")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Unreadable(f"{path}:{number}: {len(fields)} fields")
                rows.append((fields[0], fields[1], float(fields[5])))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except ValueError as error:
        raise Unreadable(f"{path}: {error}")
    return rows


def kind(instance, cell):
    if cell.startswith(FLOP_CELLS):
        return "sequential"
    if cell.startswith(MACRO_PREFIX):
        return "macro"
    if cell.startswith(GATE_CELL) or CLOCK_NAMES.search(instance):
        return "clock"
    return "combinational"


def unit(instance, cell):
    if kind(instance, cell) == "clock" and not instance.startswith("u_"):
        return "clock tree"
    parts = instance.split(".")
    if not parts[0].startswith("u_"):
        return "logic with flat names"
    name = parts[0]
    if name == "u_verify" and len(parts) > 2:
        name = ".".join(parts[:2])
    return re.sub(r"\[\d+\]", "[*]", name)


def group(instance):
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of a run with the power check")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list")
    options = parser.parse_args()
    try:
        rows = read_instances(f"{options.run}/power/instances.tsv")
        activity = read_activity(f"{options.run}/activity/activity.tcl")
        with open(f"{options.run}/report.json") as handle:
            figures = json.load(handle)["figures"]
        total = figures["power_mw"]
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2

    classes = ["sequential", "clock", "combinational", "macro"]
    units = collections.defaultdict(lambda: collections.Counter())
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    gates = []
    closed = 0
    open_wide = 0
    for instance, cell, watts in rows:
        units[unit(instance, cell)][kind(instance, cell)] += watts * 1e3
        if cell.startswith(FLOP_CELLS):
            entry = groups[group(instance)]
            entry[0] += 1
            entry[1] += activity.get(f"{instance}.CLK", 0.0) / (2 * CORE_HZ)
            entry[2] += activity.get(f"{instance}.Q", 0.0) / CORE_HZ
            entry[3] += watts * 1e3
            share = activity.get(f"{instance}.CLK", 0.0) / (2 * CORE_HZ)
            closed += share < 0.1
            open_wide += share > 0.9
        elif cell.startswith(GATE_CELL):
            clock = activity.get(f"{instance}.CLK", 0.0)
            gated = activity.get(f"{instance}.GCLK", 0.0)
            gates.append((instance, gated / clock if clock else 0.0, watts * 1e3))

    print(f"Total {total:.1f} mW at the typical corner over {figures['workload_ns'] / 1e3:.1f} us of workload.\n")
    print(table(["class", "mW"], [[name, f"{figures[name + '_power_mw']:.1f}"]
                                  for name in classes] +
                [["internal", f"{figures['internal_power_mw']:.1f}"],
                 ["switching", f"{figures['switching_power_mw']:.1f}"],
                 ["leakage", f"{figures['leakage_power_mw']:.2f}"]]))
    print()
    order = sorted(units, key=lambda name: -sum(units[name].values()))
    print(table(["unit", "total mW"] + [f"{name} mW" for name in classes],
                [[name, f"{sum(units[name].values()):.2f}"] + [f"{units[name][kind_name]:.2f}" for kind_name in classes]
                 for name in order]))
    print()
    listed = sorted(groups.items(), key=lambda item: -item[1][3])[:options.groups]
    print(table(["register group", "flops", "clock edges %", "new value %", "mW"],
                [[name, count, f"{100 * edges / count:.1f}", f"{100 * changes / count:.1f}", f"{watts:.2f}"]
                 for name, (count, edges, changes, watts) in listed]))
    print()
    bins = [(0.0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, 0.9), (0.9, 1.01)]
    print(table(["open share of clock edges", "gates", "mW"],
                [[f"{low:.0%} to {high if high < 1 else 1:.0%}", sum(1 for gate in gates if low <= gate[1] < high),
                  f"{sum(gate[2] for gate in gates if low <= gate[1] < high):.2f}"] for low, high in bins]))
    print()
    flops = sum(entry[0] for entry in groups.values())
    edges = sum(entry[1] for entry in groups.values())
    print(f"{flops} flops receive {100 * edges / flops:.1f}% of clk_core's edges on average; "
          f"{len(gates)} clock gates; {closed} flops see under 10% of the edges and {open_wide} over 90%.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
