"""Table of a level's spare cells from its routed DEF, checked against its placed DEF.

Writes a CSV of every spare instance (group, kind, master, x, y in um, orientation) and prints the summary:
groups, cells and their share of the level's cells, and the largest distance from any register to the centre
of its nearest spare group. It fails when a spare cell of the placed DEF is missing, moved or has another master
in the routed DEF, when a group is not whole, or when the share lies outside the limits given.
"""

import argparse
import csv
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;|$)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(g\d+)_([a-z0-9]+)$")


def read_def(path):
    """Components of a DEF: name -> (master, x, y, orientation, status), and the database units."""
    units = None
    components = {}
    inside = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            found = COMPONENT.match(pending.strip())
            pending = ""
            if not found:
                sys.exit(f"spare_table: unparsed component line in {path}")
            name, master, rest = found.groups()
            place = PLACED.search(rest)
            if not place:
                sys.exit(f"spare_table: {name} has no placement in {path}")
            status, x, y, orient = place.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient, status)
    if units is None or not components:
        sys.exit(f"spare_table: {path} has no units or no components")
    return components, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="the routed DEF")
    parser.add_argument("--placed", required=True, help="the placed DEF, before the tree")
    parser.add_argument("--kinds", required=True, help="SPARE_KINDS: kind and master pairs")
    parser.add_argument("--csv", required=True, help="the table to write")
    parser.add_argument("--share", nargs=2, type=float, default=(1.0, 2.0), help="least and most percent of cells")
    args = parser.parse_args()

    words = args.kinds.split()
    kinds = dict(zip(words[0::2], words[1::2]))
    routed, units = read_def(args.routed)
    placed, _ = read_def(args.placed)
    faults = []

    spares = {name: value for name, value in routed.items() if SPARE.match(name)}
    placed_spares = {name: value for name, value in placed.items() if SPARE.match(name)}
    for name, (master, x, y, orient, _) in placed_spares.items():
        if name not in spares:
            faults.append(f"{name} of the placed DEF is missing from the routed DEF")
        elif spares[name][:4] != (master, x, y, orient):
            faults.append(f"{name} was {master} at ({x}, {y}) {orient} when placed, is {spares[name][:4]} routed")
    for name in spares:
        if name not in placed_spares:
            faults.append(f"{name} of the routed DEF was not placed with the spares")

    groups = {}
    for name, (master, x, y, orient, status) in spares.items():
        group, kind = SPARE.match(name).groups()
        if kinds.get(kind) != master:
            faults.append(f"{name} is {master}, planned {kinds.get(kind)}")
        groups.setdefault(group, []).append((kind, name, master, x, y, orient, status))
    for group, members in groups.items():
        if sorted(kind for kind, *_ in members) != sorted(kinds):
            faults.append(f"group {group} holds {sorted(kind for kind, *_ in members)}")

    # Cells of the level: every component but the physical ones (taps, end caps, fill and decaps)
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    level_cells = [name for name, value in routed.items() if not physical.match(value[0])]
    share = 100.0 * len(spares) / len(level_cells)
    if not args.share[0] <= share <= args.share[1]:
        faults.append(f"spares are {share:.2f}% of the cells, outside {args.share[0]} to {args.share[1]}%")

    centres = {}
    for group, members in groups.items():
        ys = [m[4] for m in members]
        centres[group] = (sum(m[3] for m in members) / len(members) / units, sum(ys) / len(ys) / units)
    registers = [(name, value) for name, value in routed.items()
                 if re.match(r"^(DFF|SDF)", value[0]) and not SPARE.match(name)]
    worst = (0.0, "", "")
    for name, (_, x, y, _, _) in registers:
        px, py = x / units, y / units
        best = min(((abs(px - cx) + abs(py - cy)), group) for group, (cx, cy) in centres.items())
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])

    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        stream.write(f"# Spare cells of the routed DEF, written by flow/spare_table.py; do not edit\n")
        writer.writerow(["group", "kind", "instance", "master", "x_um", "y_um", "orientation", "status"])
        for group in sorted(groups):
            for kind, name, master, x, y, orient, status in sorted(groups[group], key=lambda m: m[3]):
                writer.writerow([group, kind, name, master, f"{x / units:.3f}", f"{y / units:.3f}", orient, status])

    print(f"spare_table: {len(groups)} groups, {len(spares)} cells, {share:.2f}% of {len(level_cells)} cells")
    print(f"spare_table: {len(registers)} registers; the furthest, {worst[1]}, lies {worst[0]:.1f} um "
          f"(Manhattan) from the centre of group {worst[2]}")
    for fault in faults:
        print(f"spare_table: FAIL {fault}")
    sys.exit(1 if faults or not groups else 0)


if __name__ == "__main__":
    main()
