"""Draw the routed layout's wires and cell outlines into a small PNG."""

import argparse
import os

import klayout.db as kdb
import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, True)

    # Only the top cell's own shapes are drawn, which are the routes and the
    # power grid. Below it every cell and macro is an outline.
    view.max_hier_levels = 1
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")
    if os.path.exists(platform):
        view.load_layer_props(platform)
    # Metal1 rails and the TopMetal straps would cover the signal routes.
    for layer in view.each_layer():
        if layer.source_layer in (8, 126, 134):
            layer.visible = False
    view.zoom_fit()

    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
