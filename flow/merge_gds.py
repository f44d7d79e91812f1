# ----------------------------------------------------------------------
# merge_gds.py  Final DEF to GDS with the cells' own layouts
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", default=os.path.expandvars("$PLATFORM_DIR/KLayout/asap7.lyt"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    args = parser.parse_args()

    # Layer map, pin and label layers from the platform's technology
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are absolute: the technology's own paths count from the
    # DEF's folder, and a GDS streamed elsewhere loses its vias
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Cells come from their GDS, placed as instances
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
    top = tops[0]

    # SRAMs have no layout and stay black boxes
    names = {cell.name for cell in layout.each_cell()}
    for name in args.empty:
        if name in names:
            layout.cell(name).clear()
    empty_cells = sorted(cell.name for cell in layout.each_cell()
                         if cell.is_empty() and cell.name not in args.empty and cell.cell_index() != top.cell_index())
    if empty_cells:
        sys.exit(f"merge_gds: cells without layout: {', '.join(empty_cells[:20])}")

    layout.write(args.out)
    instances = sum(1 for _ in top.each_inst())
    print(f"merge_gds: {top.name}, {instances} instances, {layout.cells()} cells, written to {args.out}")


if __name__ == "__main__":
    main()
