#!/usr/bin/env python3
"""Sum a global route's congestion report by part of the floorplan, and draw it.

Exits 1 on an input that cannot be read.
"""

import argparse
import re
import sys

MOUTH = 100.0
CHANNEL_MAX = 150.0
LEVELS = [1, 4, 8]
LEVEL_COLORS = [0xf2c14e, 0xe07b39, 0xc0392b]
MACRO_COLOR = 0xc8c8c8
TEXT_COLOR = 0x202020

VIOLATION = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
                       r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"congestion_map: {error}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)",
                                              read(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"congestion_map: no units or die area in {path}")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append((name, master, (x0, y0, x0 + width, y0 + height)))
    return die, macros


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def floorplan_parts(macros, window_master):
    """Boxes of the channels, their mouths, the spine and the gaps between south-strip macros."""
    window = [box for _, master, box in macros if master == window_master]
    others = [box for _, master, box in macros if master != window_master]
    parts = []
    for low in window:
        above = [box for box in window if box[1] >= low[3] and overlaps((low[0], 0, low[2], 1), (box[0], 0, box[2], 1))]
        if not above:
            continue
        high = min(above, key=lambda box: box[1])
        if high[1] - low[3] > CHANNEL_MAX or high[1] - low[3] < CHANNEL_MAX / 3:
            continue
        channel = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
        parts.append(("channel mouths", (channel[0] - MOUTH, channel[1], channel[0], channel[3])))
        parts.append(("channel mouths", (channel[2], channel[1], channel[2] + MOUTH, channel[3])))
        parts.append(("channels", channel))
    if window:
        west = min(box[2] for box in window)
        east = max(box[0] for box in window)
        if east > west:
            parts.append(("spine", (west, min(box[1] for box in window), east, max(box[3] for box in window))))
    for left in others:
        right = [box for box in others if box[0] >= left[2] and overlaps((0, left[1], 1, left[3]), (0, box[1], 1, box[3]))]
        if right:
            nearest = min(right, key=lambda box: box[0])
            if nearest[0] - left[2] <= CHANNEL_MAX:
                parts.append(("strip gaps", (left[2], max(left[1], nearest[1]), nearest[0], min(left[3], nearest[3]))))
    return parts


def draw(path, die, macros, cells, width):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    styles = []

    def layer(fill, frame=None, pattern=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, fill if frame is None else frame, pattern))
        return top.shapes(index)

    die_layer = layer(0xffffff, 0x000000, pattern=1)
    macro_layer = layer(MACRO_COLOR, 0x606060)
    level_layers = [layer(color) for color in LEVEL_COLORS]
    text_layer = layer(TEXT_COLOR)
    die_layer.insert(kdb.DBox(*die))
    for _, _, box in macros:
        macro_layer.insert(kdb.DBox(*box))
    for excess, box in cells:
        level = sum(excess >= step for step in LEVELS) - 1
        level_layers[level].insert(kdb.DBox(*box))
    legend = [f"{low} to {high - 1} tracks over" for low, high in zip(LEVELS, LEVELS[1:])] + [f"{LEVELS[-1]} or more"]
    x = die[0]
    for level, label in enumerate(legend):
        swatch = kdb.DBox(x, die[3] + 15, x + 40, die[3] + 55)
        level_layers[level].insert(swatch)
        text = kdb.DText(label, kdb.DTrans(kdb.DVector(x + 50, die[3] + 35)))
        text.valign = kdb.VAlign.VAlignCenter
        text.size = 28
        text_layer.insert(text)
        x += 80 + 26 * len(label)

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, pattern in styles:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    frame = kdb.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 70)
    view.zoom_box(frame)
    view.save_image(path, width, int(round(width * frame.height() / frame.width())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of a global route")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--window", required=True, help="master of the window macros")
    parser.add_argument("--picture", help="PNG of the congested gcells over the floorplan")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    die, macros = read_def(args.def_path, macro_sizes(args.macro_lef))
    if not macros:
        sys.exit(f"congestion_map: no macro of the given LEFs is placed in {args.def_path}")
    text = read(args.report)
    entries = text.count("violation type:")
    cells = []
    for capacity, usage, excess, *box in VIOLATION.findall(text):
        cells.append((int(excess), tuple(float(value) for value in box)))
    if len(cells) != entries:
        sys.exit(f"congestion_map: {entries} violations in {args.report}, {len(cells)} read")

    parts = floorplan_parts(macros, args.window)
    order = ["channel mouths", "channels", "spine", "strip gaps", "elsewhere"]
    totals = {name: [0, 0, 0] for name in order}
    for excess, box in cells:
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        name = next((name for name, part in parts
                     if part[0] <= center[0] < part[2] and part[1] <= center[1] < part[3]), "elsewhere")
        totals[name][0] += 1
        totals[name][1] += excess
        totals[name][2] = max(totals[name][2], excess)
    print(f"{'part':<16}{'gcells':>8}{'tracks over':>13}{'worst':>7}")
    for name in order:
        count, excess, worst = totals[name]
        print(f"{name:<16}{count:>8}{excess:>13}{worst:>7}")
    print(f"{'all':<16}{len(cells):>8}{sum(excess for excess, _ in cells):>13}"
          f"{max((excess for excess, _ in cells), default=0):>7}")
    if args.picture:
        draw(args.picture, die, macros, cells, args.width)
        print(f"picture: {args.picture}")


if __name__ == "__main__":
    main()
