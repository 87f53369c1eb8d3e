# GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file that holds the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--empty", default="", help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with every LEF named in full, since the technology file counts its LEF paths from the DEF
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {len(args.lef)} LEF files, dbu {layout.dbu}")

    # Load the cell libraries
    library_cells = {}
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        libraries.append(library)
        for cell in library.each_cell():
            library_cells.setdefault(cell.name, cell)
        print(f"gds: read {path}, {library.cells()} cells")

    # List the LEF macros, apart from the vias that the DEF brings as cells of their own
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))

    # Replace each macro's LEF view with its layout, or empty it where it has none
    empty = re.compile(args.empty) if args.empty else None
    replaced = 0
    emptied = []
    missing = []
    used = [layout.cell(index) for index in top.each_child_cell()]
    for cell in used:
        if cell.name not in macros:
            continue
        source = library_cells.get(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            replaced += 1
        elif empty is not None and empty.fullmatch(cell.name):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout: {', '.join(sorted(missing)[:20])}")
    print(f"gds: {replaced} cells from the libraries, {len(emptied)} left empty: {', '.join(sorted(emptied))}")

    # Drop cells that no instance uses
    layout.cleanup()

    # Write no dates, so that the same DEF gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
