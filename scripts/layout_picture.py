#!/usr/bin/env python3
"""Renders a GDS to a small PNG with the kit's layer colours, for runs/ and the README."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--depth", type=int, default=99, help="hierarchy levels drawn")
    parser.add_argument("--top-metal", type=int, default=9, help="highest metal drawn (M8 and M9 hide a top)")
    options = parser.parse_args()

    if not os.path.isfile(options.gds):
        sys.exit(f"layout picture: no GDS at {options.gds}")
    view = lay.LayoutView()
    view.load_layout(options.gds, False)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    if top is None:
        sys.exit(f"layout picture: {options.gds} has no top cell")

    # M3 to M9, each drawn over the one below; M1 and M2 would cover the rows
    colors = {f"{number}/0": color for number, color in (
        (30, 0x30c030), (40, 0xe0a020), (50, 0xa040e0), (60, 0x20c0c0), (70, 0xff60c0),
        (80, 0xb0b0b0), (90, 0x909090))}
    order = list(colors)
    view.clear_layers()
    for index in sorted(layout.layer_indexes(), key=lambda index: order.index(
            f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}")
            if f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" in order else 99):
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        if key not in colors or info.layer > options.top_metal * 10:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{key}@1"
        props.fill_color = colors[key]
        props.frame_color = colors[key]
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier_levels = options.depth
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    box = top.dbbox()
    view.zoom_box(box)
    height = max(1, round(options.width * box.height() / box.width()))
    view.save_image(options.png, options.width, height)
    print(f"layout picture: {options.png}, {options.width} x {height} pixels")


if __name__ == "__main__":
    main()
