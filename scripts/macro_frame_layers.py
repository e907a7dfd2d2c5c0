#!/usr/bin/env python3
"""Count the shapes of each GDS layer inside every placed SRAM macro, in the macro's own frame.

Each macro instance of the routed DEF is cut out of a GDS (the whole
hierarchy, merged per layer) and moved back into its master's frame, so
that instances of one master placed N, FS, S or FN compare shape for shape.
For each layer the script prints the merged shape count of every instance
and the number of shapes in which it differs from the first instance of
its master. It reads any GDS of the block: the streamed layout, or a
layout that another tool derived from it.

Runs with a Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_size(path):
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text())
    if not found:
        sys.exit(f"macro_frame_layers: no size in {path}")
    return float(found.group(1)), float(found.group(2))


def placement(x, y, orient, width, height):
    """The transformation from the master's frame to the die, DEF style."""
    turns = {"N": (0, False, x, y),
             "FS": (0, True, x, y + height),
             "S": (180, False, x + width, y + height),
             "FN": (180, True, x + width, y)}
    if orient not in turns:
        sys.exit(f"macro_frame_layers: orientation {orient} not handled")
    angle, mirror, dx, dy = turns[orient]
    return db.DCplxTrans(1.0, angle, mirror, dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    parser.add_argument("--layers", default="1/0,6/0,8/0,19/0,10/0,29/0,30/0,49/0,50/0,66/0,67/0,31/0",
                        help="layer/datatype list")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros = re.findall(r"^\s*-\s+(\S+u_macro)\s+(RM_\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                        text, re.M)
    if not macros:
        sys.exit("macro_frame_layers: no fixed SRAM macro in the DEF")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"macro_frame_layers: {len(top)} top cells in {arguments.gds}")
    top = top[0]
    to_dbu = db.CplxTrans(layout.dbu).inverted()

    layers = []
    for spec in arguments.layers.split(","):
        number, datatype = (int(value) for value in spec.split("/"))
        layers.append((spec, layout.find_layer(number, datatype)))

    first = {}
    print("instance\tmaster\torient\tlayer\tshapes\tdiffering_from_first")
    for name, master, x, y, orient in macros:
        width, height = lef_size(Path(arguments.lef_dir) / f"{master}.lef")
        to_die = placement(int(x) / scale, int(y) / scale, orient, width, height)
        to_frame = to_dbu * to_die.inverted() * db.CplxTrans(layout.dbu)
        box = db.DBox(0, 0, width, height).transformed(to_die).to_itype(layout.dbu)
        for spec, index in layers:
            region = db.Region()
            if index is not None:
                region = db.Region(top.begin_shapes_rec_touching(index, box))
                region &= db.Region(box)
                region.merge()
            region = region.transformed(to_frame)
            key = (master, spec)
            if key not in first:
                first[key] = region
            differing = (region ^ first[key]).count()
            print(f"{name}\t{master}\t{orient}\t{spec}\t{region.count()}\t{differing}")


if __name__ == "__main__":
    main()
