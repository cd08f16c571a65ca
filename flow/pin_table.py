#!/usr/bin/env python3
"""Pin table of a routed level, written as reStructuredText from its DEF."""

import argparse
import bisect
import hashlib
import os
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ("N", "E", "S", "W")
EDGE_NAMES = {"N": "north", "E": "east", "S": "south", "W": "west"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
SUPPLY_USES = ("POWER", "GROUND")
LONGEST_STEP = 16


def fail(message):
    sys.exit(f"pin_table: {message}")


def orient(x, y, code):
    """A pin shape's corner turned by the pin's orientation (DEF)."""
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if code not in turns:
        fail(f"unknown orientation {code}")
    return turns[code]


class Port:
    def __init__(self):
        self.shapes = []
        self.origin = None
        self.orientation = "N"

    def boxes(self):
        """Shapes in DEF units, relative to the die's origin."""
        result = []
        for layer, x1, y1, x2, y2 in self.shapes:
            (ax, ay), (bx, by) = (orient(x1, y1, self.orientation), orient(x2, y2, self.orientation))
            ox, oy = self.origin
            result.append((layer, ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by)))
        return result


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def bus(self):
        match = re.fullmatch(r"(.*)\[(\d+)\]", self.name.replace("\\", ""))
        return (match.group(1), int(match.group(2))) if match else (self.name, None)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    design = re.search(r"^\s*DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS", text, re.M | re.S)
    for found, what in ((design, "DESIGN"), (units, "UNITS DISTANCE"), (die, "DIEAREA"), (section, "PINS")):
        if not found:
            fail(f"{path}: no {what} statement")
    points = [tuple(int(value) for value in point)
              for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) != 2:
        fail(f"{path}: the die is not a rectangle ({len(points)} points)")
    (x1, y1), (x2, y2) = points
    die_box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    pins = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        try:
            pins.append(read_pin(statement, path))
        except (IndexError, ValueError):
            fail(f"{path}: pin statement cut short or not understood: {' '.join(statement.split())[:80]}")
    if len(pins) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)}, the section holds {len(pins)}")
    names = [pin.name for pin in pins]
    if len(set(names)) != len(names):
        fail(f"{path}: a pin name appears twice")
    return design.group(1), int(units.group(1)), die_box, pins


def read_pin(statement, path):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{path}: pin statement not understood: {statement.strip()[:60]}")
    pin = Pin(tokens[1])
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            fail(f"{path}: pin {pin.name}: unexpected '{token}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = tokens[index]
            index += 1
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = Port()
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = Port()
                pin.ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = tokens[index:index + 8]
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                fail(f"{path}: pin {pin.name}: layer {layer} shape not understood")
            port.shapes.append((layer, int(numbers[1]), int(numbers[2]), int(numbers[5]), int(numbers[6])))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = Port()
                pin.ports.append(port)
            if tokens[index] != "(" or tokens[index + 3] != ")":
                fail(f"{path}: pin {pin.name}: placement not understood")
            port.origin = (int(tokens[index + 1]), int(tokens[index + 2]))
            port.orientation = tokens[index + 4]
            index += 5
        else:
            fail(f"{path}: pin {pin.name}: '+ {keyword}' is not read by this table")
    return pin


class Entry:
    """A signal pin with its edge, layer and position along the edge."""

    def __init__(self, pin, die, units):
        self.pin = pin
        self.base, self.bit = pin.bus()
        if pin.direction not in DIRECTIONS:
            fail(f"pin {pin.name}: no direction")
        self.direction = DIRECTIONS[pin.direction]
        if len(pin.ports) != 1:
            fail(f"pin {pin.name}: {len(pin.ports)} ports, where the table gives one place a pin")
        port = pin.ports[0]
        if port.origin is None:
            fail(f"pin {pin.name}: not placed")
        boxes = port.boxes()
        if not boxes:
            fail(f"pin {pin.name}: no shape")
        layers = sorted({box[0] for box in boxes})
        self.layer = "/".join(layers)
        x1 = min(box[1] for box in boxes)
        y1 = min(box[2] for box in boxes)
        x2 = max(box[3] for box in boxes)
        y2 = max(box[4] for box in boxes)
        where = f"({x1 / units:.3f}, {y1 / units:.3f}) to ({x2 / units:.3f}, {y2 / units:.3f}) um"
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            fail(f"pin {pin.name}: shape {where} reaches outside the die")
        sides = (("N", y2 == die[3]), ("E", x2 == die[2]), ("S", y1 == die[1]), ("W", x1 == die[0]))
        touching = [edge for edge, touches in sides if touches]
        if len(touching) != 1:
            state = "touches no die edge" if not touching else f"touches {' and '.join(touching)}"
            fail(f"pin {pin.name}: shape {where} {state}, so no edge can be given")
        self.edge = touching[0]
        # positions are kept in half DEF units, so that a centre stays an integer
        self.position = x1 + x2 if self.edge in ("N", "S") else y1 + y2


def rows_of(entries):
    """Rows of the table: bus bits that share edge, layer and direction and step by a constant bit count and
    pitch, longest run first from the lowest free bit; anything else stands alone."""
    rows = []
    buses = defaultdict(dict)
    along = defaultdict(list)
    for entry in entries:
        along[entry.edge].append((entry.position, entry.base))
        if entry.bit is None:
            rows.append([entry])
        else:
            buses[entry.base][entry.bit] = entry
    for pins in along.values():
        pins.sort()

    # A run never jumps over another port's pins, so that each row stays one stretch of its edge.
    def adjacent(first, second):
        pins = along[first.edge]
        low, high = sorted((first.position, second.position))
        start = bisect.bisect_right(pins, (low, "\uffff"))
        end = bisect.bisect_left(pins, (high, ""))
        return all(base == first.base for _, base in pins[start:end])

    for base, bits in buses.items():
        free = dict(bits)
        for bit in sorted(bits):
            if bit not in free:
                continue
            best = [free[bit]]
            for step in range(1, LONGEST_STEP + 1):
                run = [free[bit]]
                pitch = None
                while True:
                    following = free.get(run[-1].bit + step)
                    if following is None or (following.edge, following.layer, following.direction) != \
                            (run[0].edge, run[0].layer, run[0].direction):
                        break
                    gap = following.position - run[-1].position
                    if gap == 0 or (pitch is not None and gap != pitch) or not adjacent(run[-1], following):
                        break
                    pitch = gap
                    run.append(following)
                if len(run) > len(best):
                    best = run
            for entry in best:
                del free[entry.bit]
            rows.append(best)
    return rows


def simple_table(header, lines, caption=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    body = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    body += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    body.append(rule)
    if caption is None:
        return body + [""]
    return [f".. table:: {caption}", ""] + ["   " + line for line in body] + [""]


def micron(half_units, units):
    return f"{half_units / 2 / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--command", help="command that regenerates the table, named in its header")
    args = parser.parse_args()

    design, units, die, pins = read_def(args.def_file)
    signals = [Entry(pin, die, units) for pin in pins if pin.use not in SUPPLY_USES]
    supplies = [pin for pin in pins if pin.use in SUPPLY_USES]
    rows = rows_of(signals)
    placed = sum(len(row) for row in rows)
    if placed + len(supplies) != len(pins):
        fail(f"{placed} signal and {len(supplies)} supply pins in the table, {len(pins)} in the DEF")

    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    command = args.command or "flow/pin_table.py " + " ".join(sys.argv[1:])
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    out = [f".. Generated by flow/pin_table.py from {os.path.basename(args.def_file)} of {design}",
           f"   (sha256 {digest[:16]}) with: {command}",
           "   Do not edit it by hand. Run the command again after a new layout.", ""]

    inputs = sum(1 for entry in signals if entry.direction == "in")
    out.append(f"The die of ``{design}`` is {width:.3f} x {height:.3f} um. It has {len(signals):,} signal pins "
               f"({inputs:,} in, {len(signals) - inputs:,} out) and {len(supplies)} supply pins. A position is the "
               f"centre of the pin along its edge in um from the die's origin, which is x on the north and "
               f"south edges and y on the east and west edges.")
    out.append("")

    # per edge and layer
    summary = defaultdict(lambda: {"in": 0, "out": 0, "inout": 0, "feedthru": 0, "low": None, "high": None})
    for entry in signals:
        group = summary[(entry.edge, entry.layer)]
        group[entry.direction] += 1
        group["low"] = entry.position if group["low"] is None else min(group["low"], entry.position)
        group["high"] = entry.position if group["high"] is None else max(group["high"], entry.position)
    lines = []
    for edge in EDGES:
        for layer in sorted(layer for pin_edge, layer in summary if pin_edge == edge):
            group = summary[(edge, layer)]
            total = group["in"] + group["out"] + group["inout"] + group["feedthru"]
            lines.append((EDGE_NAMES[edge], layer, group["in"], group["out"], group["inout"] + group["feedthru"],
                          total, micron(group["low"], units), micron(group["high"], units)))
    for edge in EDGES:
        count = sum(1 for entry in signals if entry.edge == edge)
        if count:
            lines.append((EDGE_NAMES[edge], "all", "", "", "", count, "", ""))
    out += simple_table(("edge", "layer", "in", "out", "inout", "pins", "from (um)", "to (um)"), lines,
                        f"Signal pins of {design} by edge and layer")

    # supply pins
    lines = []
    for pin in supplies:
        boxes = [box for port in pin.ports if port.origin is not None for box in port.boxes()]
        if not boxes:
            fail(f"supply pin {pin.name}: no placed shape")
        for layer in sorted({box[0] for box in boxes}):
            mine = [box for box in boxes if box[0] == layer]
            extent = (f"({min(b[1] for b in mine) / units:.3f}, {min(b[2] for b in mine) / units:.3f}) to "
                      f"({max(b[3] for b in mine) / units:.3f}, {max(b[4] for b in mine) / units:.3f})")
            lines.append((pin.name, pin.use.lower(), layer, len(mine), extent))
    out.append("Supply pins are shapes over the block rather than pins on an edge.")
    out.append("")
    out += simple_table(("pin", "use", "layer", "shapes", "extent (um)"), lines, f"Supply pins of {design}")

    # every signal pin, in order along each edge
    out.append("A row with a pitch holds the bits first, first + step, first + 2 step and so on up to last, "
               "and bit k of the row lies at the first position plus k times the pitch.")
    out.append("")
    ordered = sorted(rows, key=lambda row: (EDGES.index(row[0].edge), row[0].position, row[0].pin.name))
    lines = []
    for row in ordered:
        first = row[0]
        if len(row) == 1:
            bits = "" if first.bit is None else str(first.bit)
            pitch, step = "", ""
        else:
            bits = f"{first.bit} to {row[-1].bit}"
            pitch = micron(row[1].position - first.position, units)
            step = str(row[1].bit - first.bit)
        lines.append((f"``{first.base}``", bits, step, len(row), first.direction, EDGE_NAMES[first.edge],
                      first.layer, micron(first.position, units), pitch))
    out += simple_table(("port", "bits", "step", "pins", "dir", "edge", "layer", "first (um)", "pitch (um)"),
                        lines, f"Signal pins of {design} along each edge")

    text = "\n".join(line if line.startswith((" ", ".", "=")) or len(line) <= 110 else textwrap.fill(line, 110)
                     for line in out)
    with open(args.output, "w") as stream:
        stream.write(text.rstrip() + "\n")
    counts = ", ".join(f"{EDGE_NAMES[edge]} {sum(1 for e in signals if e.edge == edge)}"
                       for edge in EDGES if any(e.edge == edge for e in signals))
    print(f"pin_table: {design}: {len(signals)} signal pins ({counts}), {len(supplies)} supply pins, "
          f"{len(ordered)} rows, written to {args.output}")


if __name__ == "__main__":
    main()
