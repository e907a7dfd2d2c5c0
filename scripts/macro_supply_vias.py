#!/usr/bin/env python3
"""Count the Via4 cuts of the power grid on every Metal4 supply pin of each SRAM macro in a routed DEF."""

import argparse
import re
import sys
from pathlib import Path

SUPPLY_PINS = ("VDD!", "VDDARRAY!", "VSS!")


def lef_supply_pins(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"macro_supply_vias: no size in {path}")
    pins = {}
    for name, body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if name not in SUPPLY_PINS:
            continue
        rects, layer = [], None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", line)
            if found and layer == "Metal4":
                rects.append(tuple(float(value) for value in found.groups()))
        pins[name] = rects
    return float(size.group(1)), float(size.group(2)), pins


def placed(rect, x, y, orient, width, height):
    x0, y0, x1, y1 = rect
    if orient == "N":
        return x + x0, y + y0, x + x1, y + y1
    if orient == "FS":
        return x + x0, y + height - y1, x + x1, y + height - y0
    if orient == "S":
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orient == "FN":
        return x + width - x1, y + y0, x + width - x0, y + y1
    sys.exit(f"macro_supply_vias: orientation {orient} not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    cuts = [(int(x) / scale, int(y) / scale)
            for x, y in re.findall(r"\(\s*(\d+)\s+(\d+)\s*\)\s+via4_5\S*", special)]
    print(f"{len(cuts)} Via4 cuts in the special nets")
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+u_macro)\s+(RM_\S+)\s+\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text, re.M):
        width, height, pins = lef_supply_pins(Path(arguments.lef_dir) / f"{master}.lef")
        fields = []
        for pin, rects in pins.items():
            counts = []
            for rect in rects:
                x0, y0, x1, y1 = placed(rect, int(x) / scale, int(y) / scale, orient, width, height)
                counts.append(sum(1 for cx, cy in cuts if x0 <= cx <= x1 and y0 <= cy <= y1))
            fields.append(f"{pin} {len(rects)} pins, {min(counts)} to {max(counts)} cuts, {counts.count(0)} without")
        print(f"{name} {orient}: " + "; ".join(fields))


if __name__ == "__main__":
    main()
