#!/usr/bin/env python3
"""Cells of a metal-only change: compares the COMPONENTS of the base's routed DEF with the changed DEF.

Counts the cells added, removed, moved (place, orientation or status), resized (another footprint) and
swapped (another master of the same footprint), and fails if any count is not zero. It stands in for the
sign-off command's cells_added figure, which counts a base cell whose pins were all open as added (see
signoff/pending). A DEF without a COMPONENTS section, or with a line it cannot read, fails.
"""
import argparse
import re
import sys

LINE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*);\s*$")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    cells = {}
    inside = False
    expected = None
    pending = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("COMPONENTS"):
                inside = True
                expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside:
                continue
            pending += line.strip() + " "
            if not pending.rstrip().endswith(";"):
                continue
            match = LINE.match(pending.strip())
            if not match:
                sys.exit(f"eco_cells: {path}:{number}: unread component line: {pending.strip()}")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            cells[name] = (master, place.groups() if place else ("UNPLACED",))
            pending = ""
    if expected is None:
        sys.exit(f"eco_cells: {path} has no COMPONENTS section")
    if inside:
        sys.exit(f"eco_cells: {path} ends inside COMPONENTS")
    if len(cells) != expected:
        sys.exit(f"eco_cells: {path} declares {expected} components and lists {len(cells)}")
    return cells


def footprint(master):
    # the kit's threshold flavours share a footprint: the name less its _R, _L or _SL ending
    return re.sub(r"_(R|L|SL)$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base", help="the base's routed DEF")
    parser.add_argument("changed", help="the DEF after the metal change")
    args = parser.parse_args()

    base = components(args.base)
    changed = components(args.changed)
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    moved, resized, swapped = [], [], []
    for name in sorted(set(base) & set(changed)):
        (old_master, old_place), (new_master, new_place) = base[name], changed[name]
        if old_place != new_place:
            moved.append(name)
        if old_master != new_master:
            (swapped if footprint(old_master) == footprint(new_master) else resized).append(name)

    failed = False
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                         ("swapped", swapped)):
        first = f", first {', '.join(names[:5])}" if names else ""
        print(f"eco_cells: {len(names)} cells {label}{first}")
        failed = failed or bool(names)
    print(f"eco_cells: {len(base)} cells in the base, {len(changed)} after the change")
    if failed:
        print("eco_cells: FAIL, the change is not metal-only")
        return 1
    print("eco_cells: PASS, the same cells, masters and places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
