"""Merge the routed DEF with the layouts of the cells and macros into one GDS."""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the DEF and LEF layers")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # routed design
    # LEF and map paths are given whole, because the reader would otherwise
    # look for them beside the DEF and drop the vias with only a warning.
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_lef_pins = True
    lefdef.produce_pins = True
    lefdef.produce_labels = True
    lefdef.dbu = 0.001
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {args.top}")

    # cell and macro layouts
    # Each abstract that the LEF gave is replaced by the drawn cell.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    abstracts = {layout.cell(index).name for index in top.called_cells()} & macros
    drawn = set()
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        drawn.update(library.cell(index).name for index in range(library.cells()))
    missing = sorted(abstracts - drawn)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    merge = kdb.LoadLayoutOptions()
    merge.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    # Cells read from the layouts but not placed are dropped again.
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != args.top]:
        layout.prune_cell(index, -1)

    layout.write(args.out)
    print(f"gds: {args.top} with {len(abstracts)} cell and macro layouts written to {args.out}")


if __name__ == "__main__":
    main()
