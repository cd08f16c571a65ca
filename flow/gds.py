"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def merge_block(layout, path, masters):
    """Fill a hardened block's empty cell from its own GDS, sharing the kit's cells already read."""
    part = db.Layout()
    part.read(path)
    if abs(part.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {part.dbu}, the design {layout.dbu}")
    tops = list(part.top_cells())
    if len(tops) != 1:
        sys.exit(f"gds: {path} has {len(tops)} top cells")
    block = tops[0]
    target = layout.cell(block.name)
    if target is None:
        sys.exit(f"gds: the design has no cell {block.name} for {path}")

    # The block's copies of the kit's cells are emptied, and its other cells whose names the design uses too
    # (the vias of its own DEF) are renamed to keep them apart.
    for cell in list(part.each_cell()):
        if cell.cell_index() == block.cell_index():
            continue
        if layout.cell(cell.name) is None:
            continue
        if cell.name in masters:
            cell.clear()
        else:
            part.rename_cell(cell.cell_index(), f"{block.name}_{cell.name}")

    # Read back into the design, cells of the same name join: the block's content goes into its empty cell,
    # and the emptied kit cells add nothing.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.read_bytes(part.write_bytes(options), db.LoadLayoutOptions())
    print(f"gds: {block.name} from {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="layouts of the hardened blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of the masters that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are given in full here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells from the LEF are emptied and then filled from the kit's layouts. The DEF's own via cells stay.
    masters = macro_names(args.lef[1:])
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)
    for path in args.blocks:
        merge_block(layout, path, masters)

    # Only the design's own tree is written, without the unused cells of the kit's files.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in output.each_cell():
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and is written as an empty cell")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {' '.join(sorted(missing))}")

    # without the time stamps, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    output.write(args.gds_file, options)
    print(f"gds: {args.gds_file}, {sum(1 for _ in output.each_cell())} cells")


if __name__ == "__main__":
    main()
