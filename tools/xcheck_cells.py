#!/usr/bin/env python3
"""Simulation wrappers that stand for the LVT and SLVT cells of a netlist with their RVT twins."""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        for match in MODULE.finditer(Path(path).read_text()):
            name, header, body = match.groups()
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports = [port.strip() for port in header.split(",") if port.strip()]
            models[name] = [(port, directions.get(port)) for port in ports]
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, help="the kit's RVT cell models")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    models = read_models(args.model)
    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(Path(netlist).read_text()))

    # The Vts differ only in timing, which the run leaves out (no specify blocks), so each LVT or SLVT cell
    # instantiates its RVT twin.
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(used):
        base, vt = cell.rsplit("_", 1)
        twin = f"{base}_R"
        if twin not in models:
            missing.append(cell)
            continue
        if vt == "R":
            continue
        ports = models[twin]
        if any(direction is None for _, direction in ports):
            missing.append(cell)
            continue
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        sys.exit("xcheck_cells: no RVT model for " + ", ".join(missing))
    Path(args.output).write_text("\n".join(lines))
    print(f"xcheck_cells: {len(used)} cell types, {sum(1 for line in lines if line.startswith('module'))} wrappers")


if __name__ == "__main__":
    main()
