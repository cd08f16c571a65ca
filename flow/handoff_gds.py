"""Check a level's GDS against its routed DEF, and that every hardened block's own layout is merged."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def def_placements(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("END COMPONENTS", start)]
    placed = Counter()
    pattern = r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for found in re.finditer(pattern, section):
        placed[(found.group(1), int(found.group(2)), int(found.group(3)))] += 1
    return units, placed


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the GDS was streamed from")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--blocks", nargs="*", default=[], help="own layouts of the hardened blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of the masters that may have no layout")
    parser.add_argument("gds")
    args = parser.parse_args()
    faults = []

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"handoff_gds: {args.gds} has the top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)

    # Every placement of the DEF must stand in the GDS, with the same master at the same corner.
    sizes = macro_sizes(args.lef)
    units, wanted = def_placements(args.def_file)
    streamed = Counter()
    for inst in top.each_inst():
        name = inst.cell.name
        if name not in sizes:
            continue
        if inst.is_regular_array():
            faults.append(f"{name} is placed as an array")
            continue
        width, height = sizes[name]
        box = inst.dcplx_trans * db.DBox(0, 0, width, height)
        streamed[(name, round(box.left * units), round(box.bottom * units))] += 1
    missing = wanted - streamed
    extra = streamed - wanted
    for label, items in (("missing from the GDS", missing), ("in the GDS only", extra)):
        if items:
            examples = ", ".join(f"{name} at ({x}, {y})" for name, x, y in list(items)[:5])
            faults.append(f"{sum(items.values())} placements {label}, such as {examples}")
    print(f"handoff_gds: {sum(wanted.values())} placements of {args.def_file}, "
          f"{sum(streamed.values())} in the GDS, {sum(missing.values())} missing, {sum(extra.values())} extra")

    # Each block's cell must hold the block's own layout.
    for path in args.blocks:
        part = db.Layout()
        part.read(path)
        block = part.top_cells()[0]
        merged = layout.cell(block.name)
        if merged is None or merged.is_empty():
            faults.append(f"the GDS has no layout of {block.name}")
            continue
        uses = sum(1 for inst in top.each_inst() if inst.cell.name == block.name)
        children = (sum(1 for _ in merged.each_inst()), sum(1 for _ in block.each_inst()))
        shapes = (layer_counts(layout, merged), layer_counts(part, block))
        boxes = (merged.dbbox(), block.dbbox())
        if children[0] != children[1] or shapes[0] != shapes[1] or boxes[0] != boxes[1]:
            faults.append(f"{block.name} differs from {path}: {children[0]} against {children[1]} instances, "
                          f"boxes {boxes[0]} against {boxes[1]}")
        print(f"handoff_gds: {block.name} merged from {path}, {uses} instances in {args.top}, "
              f"{children[0]} cells and {sum(shapes[0].values())} shapes inside, box {boxes[0]}")

    # Only the masters that the flow allows may stay without a layout.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for name in empty:
        if not (allowed and allowed.fullmatch(name)):
            faults.append(f"the cell {name} is empty")
    print(f"handoff_gds: {len(empty)} empty cells ({', '.join(empty) or 'none'})")

    for fault in faults:
        print(f"handoff_gds: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"handoff_gds: {args.gds} passed")


if __name__ == "__main__":
    main()
