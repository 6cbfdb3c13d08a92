"""GDS stream from the final DEF"""

import os
import re
import sys

import klayout.db as db


def main():
    top = os.environ["LEVEL"]
    build = os.environ["BUILD"]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + \
        os.environ.get("MACRO_LEFS", "").split() + os.environ.get("BLOCK_LEFS", "").split()
    gds_files = [f"{platform}/gds/asap7sc7p5t_28_{vt.replace('VT', '')}_220121a.gds"
                 for vt in os.environ["VT_LIST"].split()]
    gds_files += os.environ.get("BLOCK_GDS", "").split()
    # The row memory has a LEF only, so its cell stays empty in the stream
    allow_empty = re.compile(r"fakeregfile_.*")

    # Read the DEF with the kit's layer map and absolute LEF paths
    # Relative LEF paths in the technology file would count from the DEF's folder.
    tech = db.Technology()
    tech.load(f"{platform}/KLayout/asap7.lyt")
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    layout = db.Layout()
    print(f"gds: reading {build}/6_final.def with {len(lefs)} LEFs")
    layout.read(f"{build}/6_final.def", options)
    top_index = layout.cell(top).cell_index()

    # Count the signal vias that the DEF brought
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    print(f"gds: {vias} via cells from the DEF")
    if vias == 0:
        print("gds: FAIL no vias read from the DEF")
        return 1

    # Replace the LEF abstracts by the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in gds_files:
        print(f"gds: merging {path}")
        layout.read(path)

    # Keep the design's tree only
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    # Fail on an empty cell other than the row memory, and on an orphan
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not allow_empty.match(cell.name):
            print(f"gds: empty cell {cell.name}")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        print(f"gds: FAIL {errors} empty or orphan cells")
        return 1

    result.write(f"{build}/6_final.gds")
    print(f"gds: PASS {build}/6_final.gds, {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
