"""Stream a routed DEF to GDS with KLayout, with the standard cells' own layouts merged in."""

import argparse
import fnmatch
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_options(lyt, lef_files):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    # The technology's own map names its layers; pins go to the kit's pin datatype.
    options.lefdef_config = config
    return options, float(ElementTree.parse(lyt).getroot().findtext("dbu"))


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="cell and macro LEFs, space separated")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--gds", required=True, help="cell layouts, space separated")
    parser.add_argument("--empty", default="", help="cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options, dbu = lefdef_options(args.lyt, [args.tech_lef] + args.lef.split())
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cell layouts by name, the first file that has a cell wins
    sources = {}
    libraries = []
    for path in args.gds.split():
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    # Cells that the DEF reader makes itself, the vias, stay as they are.
    macros = macro_names(args.lef.split())
    missing = []
    merged = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if args.empty and fnmatch.fnmatch(cell.name, args.empty):
            cell.clear()
            continue
        source = sources.get(cell.name)
        if source is None:
            if cell.name in macros:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1

    if missing:
        print(f"stream_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1
    orphans = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in orphans:
        cell.prune_cell()
    # no time stamps, so that the same DEF always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"stream_gds: {args.out}, top cell {top.name}, {merged} cells merged from the kit's layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
