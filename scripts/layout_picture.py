"""Layout picture from the final GDS"""

import sys

import klayout.lay as lay


def main():
    gds_path, png_path = sys.argv[1], sys.argv[2]

    # Draw every layer of the whole hierarchy
    print(f"layout_picture: reading {gds_path}")
    view = lay.LayoutView()
    view.load_layout(gds_path, True)
    view.max_hier()
    view.zoom_fit()

    # Keep the picture small enough for the records
    view.save_image(png_path, 1200, 800)
    print(f"layout_picture: wrote {png_path}")


if __name__ == "__main__":
    main()
