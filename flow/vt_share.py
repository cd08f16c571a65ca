#!/usr/bin/env python3
"""Threshold-voltage share of a level's standard cells, from its netlist, against a limit on the SLVT share.

Every instance of a kit cell counts once by its flavour (the master's suffix: R, L or SL), except the cells
that have no logic (taps, fill and decap). Macros and hardened blocks are not kit cells and do not count.
The check fails above the limit, on a netlist with no kit cell, and on a kit cell of a flavour it does not know.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", re.M)
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
NO_LOGIC = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share allowed, in percent")
    args = parser.parse_args()

    counts = Counter()
    unknown = Counter()
    for master, _ in INSTANCE.findall(Path(args.netlist).read_text()):
        match = KIT_CELL.match(master)
        if not match or master.startswith(NO_LOGIC):
            continue
        flavour = match[2]
        if flavour in FLAVOURS:
            counts[FLAVOURS[flavour]] += 1
        else:
            unknown[master] += 1

    if unknown:
        sys.exit(f"vt_share: {args.netlist}: cells of an unknown flavour: {sorted(unknown)[:3]}")
    total = sum(counts.values())
    if not total:
        sys.exit(f"vt_share: {args.netlist}: no kit cell found")
    shares = ", ".join(f"{name} {counts[name]} ({100 * counts[name] / total:.1f}%)" for name in FLAVOURS.values())
    share = 100 * counts["SLVT"] / total
    verdict = "pass" if share <= args.max_slvt else "FAIL"
    print(f"{verdict}  SLVT {share:.1f}% of {total} cells, at most {args.max_slvt:g}%: {shares}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
