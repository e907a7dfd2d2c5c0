"""Draw the floorplan of a routed GDS: macros, pin groups, cell density and power straps."""

import argparse
import csv
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

DENSITY_BIN = 40.0
DENSITY_STEPS = [0.4, 0.6, 0.8]
DENSITY_COLORS = [0xf6f6f6, 0xdedede, 0xc4c4c4, 0xa6a6a6]
MACRO_COLORS = [0xe0b46c, 0xa9a4d8, 0x9cc78f, 0xd9a0a0]
PIN_COLORS = [0xd62728, 0x1f77b4, 0x2ca02c, 0x9467bd]
OTHER_PIN_COLOR = 0x000000
STRAP_COLOR = 0xb2c4ea
TEXT_COLOR = 0x202020
STRAP_WIDTH = 1.5
STRAP_WIDTH_LIMIT = 20.0
PIN_DEPTH = 45.0
PIN_LABEL = 32.0
LEGEND_WIDTH = 260.0
LEGEND_HEIGHT = 40.0
SPARE_COLOR = 0xe8291c
SPARE_MARK = 14.0


def lef_areas(path):
    # The drawn cells reach past their rows (wells), so areas come from the LEF.
    with open(path) as lef:
        sizes = re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(), re.M | re.S)
    return {name: float(width) * float(height) for name, width, height in sizes}


def text(shapes, string, x, y, size):
    label = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
    label.halign = kdb.HAlign.HAlignCenter
    label.valign = kdb.VAlign.VAlignCenter
    label.size = size
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell-lef", required=True, help="LEF of the standard cells")
    parser.add_argument("--fill", nargs="*", default=[], help="fill cells, left out of the density")
    parser.add_argument("--macro", nargs="+", default=[], metavar="LABEL=MASTER",
                        help="macro masters and the label drawn on them")
    parser.add_argument("--pin-groups", nargs="+", default=[], metavar="PREFIX",
                        help="port name prefixes of the pin groups, each in its colour")
    parser.add_argument("--other-pins", default="other", help="label of the ports in no group")
    parser.add_argument("--channels-of", metavar="MASTER",
                        help="macro master whose channels and spine are outlined")
    parser.add_argument("--channel", type=float, default=100.0, help="planned channel height, um")
    parser.add_argument("--spares", help="list of the spare cells (CSV with cluster, x_um and y_um); "
                        "each cluster is drawn as a mark")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"picture: {args.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    die = top.dbbox()

    # the picture's own layout, one layer for each colour
    picture = kdb.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    styles = []

    def layer(fill, frame=None, width=1, pattern=0, line_style=0):
        index = picture.layer(len(styles) + 1, 0)
        styles.append((index, fill, fill if frame is None else frame, width, pattern, line_style))
        return canvas.shapes(index)

    density_layers = [layer(color) for color in DENSITY_COLORS]
    strap_layer = layer(STRAP_COLOR)
    die_layer = layer(0xffffff, 0x000000, 1, pattern=1)
    macro_masters = dict(item.split("=", 1)[::-1] for item in args.macro)
    macro_layers = {master: layer(MACRO_COLORS[number % len(MACRO_COLORS)], 0x303030, 1)
                    for number, master in enumerate(macro_masters)}
    groups = [(prefix.rstrip("_"), prefix) for prefix in args.pin_groups]
    legend_layer = layer(0xffffff, 0x404040, 1, pattern=1)
    gap_layer = layer(0xffffff, 0x202020, 1, pattern=1, line_style=2)
    group_layers = [layer(PIN_COLORS[number % len(PIN_COLORS)]) for number in range(len(groups))]
    other_layer = layer(OTHER_PIN_COLOR)
    spare_layer = layer(SPARE_COLOR, 0x000000, 1)
    text_layer = layer(TEXT_COLOR)
    die_layer.insert(die)

    # macros and standard cells
    cells = {name: area for name, area in lef_areas(args.cell_lef).items() if name not in args.fill}
    columns = int(die.width() // DENSITY_BIN) + 1
    rows = int(die.height() // DENSITY_BIN) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macros = []
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.dbbox()
        if name in macro_masters:
            macros.append((name, box))
        elif name in cells:
            center = box.center()
            area[int((center.y - die.bottom) // DENSITY_BIN)][int((center.x - die.left) // DENSITY_BIN)] += cells[name]
    if not macros:
        sys.exit(f"picture: none of the macros {', '.join(macro_masters)} is placed in {args.gds}")
    macro_region = kdb.Region([box.to_itype(layout.dbu) for _, box in macros])

    levels = [0] * len(DENSITY_COLORS)
    # placement density
    # A bin's free area leaves out the macros, so that the bins along a macro
    # edge show the rows beside it at their real density.
    for row in range(rows):
        for column in range(columns):
            if not area[row][column]:
                continue
            bin_box = kdb.DBox(die.left + column * DENSITY_BIN, die.bottom + row * DENSITY_BIN,
                               die.left + (column + 1) * DENSITY_BIN, die.bottom + (row + 1) * DENSITY_BIN)
            free = bin_box.area() - (macro_region & kdb.Region(bin_box.to_itype(layout.dbu))).area() * layout.dbu ** 2
            if free <= 0:
                continue
            share = area[row][column] / free
            level = sum(share >= step for step in DENSITY_STEPS)
            levels[level] += 1
            density_layers[level].insert(bin_box)

    # power straps
    # Wide and long shapes of the top cell are the straps, every signal wire
    # being narrower and the die boundary wider.
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.SBoxes | kdb.Shapes.SPaths | kdb.Shapes.SPolygons):
            box = shape.dbbox()
            if STRAP_WIDTH <= min(box.width(), box.height()) <= STRAP_WIDTH_LIMIT:
                strap_layer.insert(box)

    for name, box in macros:
        macro_layers[name].insert(box)
        text(text_layer, macro_masters[name], box.center().x, box.center().y, min(36.0, box.height() * 0.5))

    # channels and spine
    # A gap between two macros of one column, near the planned channel height,
    # is a channel. The gaps between the columns, over the columns' height,
    # form the spine.
    if args.channels_of:
        boxes = [box for name, box in macros if name == args.channels_of]
        spine = kdb.DBox()
        for low in boxes:
            above = [box for box in boxes if box.bottom >= low.top
                     and min(box.right, low.right) > max(box.left, low.left)]
            if above:
                high = min(above, key=lambda box: box.bottom)
                gap = kdb.DBox(max(low.left, high.left), low.top, min(low.right, high.right), high.bottom)
                if gap.height() >= args.channel / 2:
                    gap_layer.insert(gap)
                    text(text_layer, "channel", gap.center().x, gap.center().y, min(28.0, gap.height() * 0.4))
            east = [box for box in boxes if box.left >= low.right
                    and min(box.top, low.top) > max(box.bottom, low.bottom)]
            if east:
                spine += kdb.DBox(low.right, low.bottom, min(box.left for box in east), low.top)
        if not spine.empty():
            top_edge = max(box.top for box in boxes)
            bottom_edge = min(box.bottom for box in boxes)
            spine = kdb.DBox(spine.left, bottom_edge, spine.right, top_edge)
            gap_layer.insert(spine)
            text(text_layer, "spine", spine.center().x, spine.center().y, 36)

    # spare clusters, each a mark over the box of its cells
    clusters = {}
    if args.spares:
        with open(args.spares) as handle:
            for entry in csv.DictReader(handle):
                x, y = float(entry["x_um"]), float(entry["y_um"])
                box = clusters.get(entry["cluster"], kdb.DBox(x, y, x, y))
                clusters[entry["cluster"]] = box + kdb.DPoint(x, y)
        if not clusters:
            sys.exit(f"picture: {args.spares} lists no spare cell")
        for box in clusters.values():
            center = box.center()
            spare_layer.insert(kdb.DBox(center.x - SPARE_MARK, center.y - SPARE_MARK,
                                        center.x + SPARE_MARK, center.y + SPARE_MARK))

    # pins of the south edge, grouped by name
    placed = {number: [] for number in range(len(groups) + 1)}
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            label = shape.dtext
            if label.position().y - die.bottom > PIN_DEPTH:
                continue
            number = next((number for number, (_, prefix) in enumerate(groups)
                           if label.string.startswith(prefix)), len(groups))
            placed[number].append(label.position().x)
    pitch = min((b - a for positions in placed.values()
                 for a, b in zip(sorted(positions), sorted(positions)[1:]) if b > a), default=4.0)
    for number, positions in placed.items():
        shapes = group_layers[number] if number < len(groups) else other_layer
        for x in positions:
            shapes.insert(kdb.DBox(x - pitch / 2, die.bottom - PIN_DEPTH, x + pitch / 2, die.bottom))
        if positions:
            name = groups[number][0] if number < len(groups) else args.other_pins
            half = 0.35 * PIN_LABEL * len(name)
            middle = min(max((min(positions) + max(positions)) / 2, die.left + half), die.right - half)
            text(text_layer, name, middle, die.bottom - PIN_DEPTH - 40, PIN_LABEL)

    # density legend above the die
    legend = [f"< {DENSITY_STEPS[0]:.0%}"] \
        + [f"{low:.0%} - {high:.0%}" for low, high in zip(DENSITY_STEPS, DENSITY_STEPS[1:])] \
        + [f"> {DENSITY_STEPS[-1]:.0%}"]
    right = die.right
    for level in reversed(range(len(legend))):
        swatch = kdb.DBox(right - LEGEND_WIDTH, die.top + 15, right, die.top + 15 + LEGEND_HEIGHT)
        density_layers[level].insert(swatch)
        legend_layer.insert(swatch)
        text(text_layer, legend[level], swatch.center().x, swatch.center().y, LEGEND_HEIGHT * 0.55)
        right -= LEGEND_WIDTH
    text(text_layer, "cell density", right - 0.35 * LEGEND_HEIGHT * 12, die.top + 15 + LEGEND_HEIGHT / 2,
         LEGEND_HEIGHT * 0.7)
    if clusters:
        swatch = kdb.DBox(die.left, die.top + 15, die.left + LEGEND_HEIGHT, die.top + 15 + LEGEND_HEIGHT)
        spare_layer.insert(swatch)
        label = f"{len(clusters)} spare clusters"
        text(text_layer, label, swatch.right + 10 + 0.35 * LEGEND_HEIGHT * len(label), swatch.center().y,
             LEGEND_HEIGHT * 0.7)

    # drawing
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-point-mode", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "3")
    view.show_layout(picture, False)
    view.clear_layers()
    for index, fill, frame, width, pattern, line_style in styles:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(index).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = pattern
        properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    frame = kdb.DBox(die.left - 20, die.bottom - PIN_DEPTH - 80, die.right + 20, die.top + 30 + LEGEND_HEIGHT)
    view.zoom_box(frame)
    height = int(round(args.width * frame.height() / frame.width()))
    view.save_image(args.out, args.width, height)
    print("density bins by level:", levels)
    print(f"picture: {args.out}, {args.width} x {height} pixels, {len(macros)} macros, "
          + ", ".join(f"{len(positions)} {groups[number][0] if number < len(groups) else args.other_pins} pins"
                      for number, positions in placed.items()))


if __name__ == "__main__":
    main()
