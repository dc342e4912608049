#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_zoom.py  Picture of a small window of a GDS, some layers only
# ----------------------------------------------------------------------------
# $PYTHON_EXE scripts/gds_zoom.py GDS PNG X1 Y1 X2 Y2 LAYER/DT[:COLOR] ...
# Coordinates in um. Each layer is drawn in its colour, half transparent.

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 8:
        sys.exit("usage: gds_zoom.py GDS PNG X1 Y1 X2 Y2 LAYER/DT[:COLOR] ...")
    gds, png = sys.argv[1], sys.argv[2]
    x1, y1, x2, y2 = (float(v) for v in sys.argv[3:7])
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(gds, True)
    view.clear_layers()
    for spec in sys.argv[7:]:
        layer, _, color = spec.partition(":")
        number, datatype = (int(v) for v in layer.split("/"))
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@{index + 1}"
        colour = int(color or "3366cc", 16)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 2
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(png, 900, int(900 * (y2 - y1) / (x2 - x1)))
    print(f"wrote {png}")


if __name__ == "__main__":
    main()
