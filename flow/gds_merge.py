"""GDS merge of a routed level."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The technology file names its LEFs relative to the DEF's folder, so absolute paths are given
    # here instead. A DEF read without them loses its vias with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # Empty the cells that came from LEF, keeping the router's vias
    abstract = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        abstract[cell.name] = cell.cell_index()
        cell.clear()

    # Read the cells' own layouts in their place
    for path in args.gds:
        layout.read(path)
        print(f"read {path}")

    # Fail on a placed cell that still has no layout
    missing = []
    for name, index in abstract.items():
        cell = layout.cell(index)
        if cell.is_empty() and not (args.allow_empty and re.match(args.allow_empty, name)):
            missing.append(name)
    if missing:
        print(f"error: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
        return 1

    # Write the top cell and what it places, without the libraries' unused cells
    # Dates are left out, so that the same layout always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.output, save)
    print(f"wrote {args.output}: {len(abstract)} cell types from the libraries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
