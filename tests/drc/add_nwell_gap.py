#!/usr/bin/env python3
"""Clip a routed GDS round one macro and draw two n-well boxes inside it, 1 um apart.

The boxes are tied to nothing, so the kit deck sees two nets closer than its
different-net n-well spacing and marks them inside the macro.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

NWELL = (31, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    place = re.search(rf"^\s*-\s+{re.escape(arguments.instance)}\s+\S+\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not place:
        sys.exit(f"add_nwell_gap: no placed {arguments.instance} in {arguments.def_file}")
    x, y = (int(value) / int(units.group(1)) for value in place.groups())

    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"add_nwell_gap: no cell {arguments.top} in {arguments.gds}")
    clip = layout.cell(layout.clip(top.cell_index(), kdb.DBox(x - 20, y - 20, x + 120, y + 60)))
    clip.name = f"{arguments.top}_clip"
    layer = layout.layer(*NWELL)
    clip.shapes(layer).insert(kdb.DBox(x + 30, y + 10, x + 33, y + 20))
    clip.shapes(layer).insert(kdb.DBox(x + 34, y + 10, x + 37, y + 20))

    options = kdb.SaveLayoutOptions()
    options.clear_cells()
    options.add_cell(clip.cell_index())
    layout.write(arguments.out, options)
    print(f"add_nwell_gap: {clip.name} with two n-well boxes 1 um apart inside {arguments.instance} written to {arguments.out}")


if __name__ == "__main__":
    main()
