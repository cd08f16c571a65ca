#!/usr/bin/env python3
"""RVT stand-ins for the LVT and SLVT cells of placed and routed netlists, with the physical-only cells left to the kit."""

import argparse
import re
import sys
from pathlib import Path

from xcheck_cells import CELL, read_models

EMPTY_MODULE = re.compile(r"^\s*module\s+(\w+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, help="the kit's RVT cell models")
    parser.add_argument("--physical", required=True, help="the kit's models of cells without pins")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    models = read_models(args.model)
    physical = set(EMPTY_MODULE.findall(Path(args.physical).read_text()))
    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(Path(netlist).read_text()))

    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    wrappers = 0
    for cell in sorted(used - physical):
        base, vt = cell.rsplit("_", 1)
        twin = f"{base}_R"
        # fill and decap cells of the other Vts have no pins, as their RVT twins
        if twin in physical:
            lines.append(f"module {cell};")
            lines.append("endmodule")
            lines.append("")
            wrappers += 1
            continue
        ports = models.get(twin)
        if ports is None or any(direction is None for _, direction in ports):
            missing.append(cell)
            continue
        if vt == "R":
            continue
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        lines.extend(f"  {direction} {port};" for port, direction in ports)
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
        wrappers += 1

    if missing:
        sys.exit("gatesim_cells: no RVT model for " + ", ".join(missing))
    Path(args.output).write_text("\n".join(lines))
    print(f"gatesim_cells: {len(used)} cell types, {len(used & physical)} physical only, {wrappers} wrappers")


if __name__ == "__main__":
    main()
