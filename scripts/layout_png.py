"""Layout picture"""

import os
import re
import sys

import pya

# Layer numbers and colors of the picture
LAYERS = {
    "die": (1, "#404040"),
    "cells": (2, "#8fb3d9"),
    "macros": (3, "#d98c1a"),
    "pins": (4, "#c0102a"),
}


def read_sizes(lef_paths):
    """Return each LEF macro's width and height in um."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    print(f"layout_png: reading {def_path}")

    # Read sizes from the kit's and partitions' abstracts
    lefs = []
    for name in ("CELL_LEFS", "MACRO_LEFS", "BLOCK_LEFS"):
        lefs.extend(os.environ.get(name, "").split())
    sizes = read_sizes(lefs)
    macros = {name for path in os.environ.get("MACRO_LEFS", "").split()
              + os.environ.get("BLOCK_LEFS", "").split()
              for name in read_sizes([path])}

    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    index = {key: layout.layer(number, 0) for key, (number, _) in LAYERS.items()}

    def box(x0, y0, x1, y1):
        return pya.DBox(x0, y0, x1, y1)

    # Draw the die outline
    x0, y0, x1, y1 = (float(v) / dbu for v in
                      re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    outline = pya.Region(box(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5).to_itype(layout.dbu))
    top.shapes(index["die"]).insert(outline - pya.Region(box(x0, y0, x1, y1).to_itype(layout.dbu)))

    # Draw placed cells and macros
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(
            r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom = float(x) / dbu, float(y) / dbu
        layer = index["macros"] if master in macros else index["cells"]
        top.shapes(layer).insert(box(left, bottom, left + width, bottom + height))

    # Mark each pin with a small square
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for x, y in re.findall(r"\+ PLACED \( (-?\d+) (-?\d+) \)", pins):
        cx, cy = float(x) / dbu, float(y) / dbu
        top.shapes(index["pins"]).insert(box(cx - 0.4, cy - 0.4, cx + 0.4, cy + 0.4))

    # Render
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for key, (number, color) in LAYERS.items():
        props = pya.LayerPropertiesNode()
        props.source = f"{number}/0"
        props.fill_color = int(color[1:], 16)
        props.frame_color = int(color[1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    width = 1200
    height = int(width * (y1 - y0) / (x1 - x0)) + 40
    view.save_image(png_path, width, height)
    print(f"layout_png: wrote {png_path}")


if __name__ == "__main__":
    main()
