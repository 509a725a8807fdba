"""GDS of the top: its final DEF, with the slice's GDS and the kit's cell layouts merged in by cell name."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="technology, cell and block LEFs, space separated")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--gds", required=True, help="block and cell layouts, space separated, blocks first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef.split()
    config.read_lef_with_def = False
    # Cells come empty from the DEF and take their layout from the GDS files below.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = float(ElementTree.parse(args.lyt).getroot().findtext("dbu"))
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}

    # Each file's cells replace the empty cells of the same name; the block's own cells come first,
    # and the kit's layouts then fill in the top's cells.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds.split():
        layout.read(path, merge)

    empty = sorted(name for name in used
                   if layout.cell(name) is not None and layout.cell(name).is_empty()
                   and not name.startswith(("VIA", "via", "fakeram")))
    if empty:
        print(f"merge_top_gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}", file=sys.stderr)
        return 1
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"merge_top_gds: {args.out}, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
