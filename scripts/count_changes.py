#!/usr/bin/env python3
"""Count the cells that an ECO added, moved, resized and removed against its start DEF.

The share of added and moved cells, over the start's placed cells, must stay
within the limit. Fill and decap cells and macros are not counted. Exits 1
above the limit and 2 on an input that cannot be read.
"""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_components(path, skipped):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = {}
    entries = 0
    for entry in section.group(2).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        entries += 1
        if match.group(2) in skipped:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise Unreadable(f"{path}: {match.group(1)} is not placed")
        components[match.group(1)] = (match.group(2), place.groups())
    if entries != int(section.group(1)):
        raise Unreadable(f"{path}: {entries} components read, the section names {section.group(1)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the base that the ECO started from")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--skip", nargs="*", default=[], help="fill and decap cells and macros, by master")
    parser.add_argument("--limit", type=float, required=True, help="largest share of added and moved cells, percent")
    parser.add_argument("--out", help="file for the figures, one per line")
    arguments = parser.parse_args()
    skipped = set(arguments.skip)
    try:
        start = read_components(arguments.start, skipped)
        final = read_components(arguments.final, skipped)
    except Unreadable as error:
        print(f"FAIL cannot read {error}")
        return 2
    if not start:
        print(f"FAIL {arguments.start} has no placed cells")
        return 2

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name][0] != final[name][0])
    moved = sorted(name for name in kept if start[name][1] != final[name][1])
    share = 100.0 * (len(added) + len(moved)) / len(start)
    figures = {
        "placed_cells": len(start),
        "cells_added": len(added),
        "cells_moved": len(moved),
        "cells_resized": len(resized),
        "cells_removed": len(removed),
        "changed_share_pct": round(share, 3),
    }
    for name, value in figures.items():
        print(f"{name}\t{value}")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.writelines(f"{name}\t{value}\n" for name, value in figures.items())
    for what, names in [("added", added), ("moved", moved), ("resized", resized), ("removed", removed)]:
        if names:
            print(f"info {what}: {', '.join(names[:5])}{' and more' if len(names) > 5 else ''}")
    if share > arguments.limit:
        print(f"FAIL {share:.3f}% of the placed cells added or moved, at most {arguments.limit:g}%")
        return 1
    print(f"ok   {share:.3f}% of the placed cells added or moved, at most {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
