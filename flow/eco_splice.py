#!/usr/bin/env python3
"""Splice the touched nets' new wiring from the scratch route into the patched DEF."""

import argparse
import os
import re
import sys

# sections that the scratch route must leave exactly as the patched DEF has them
KEPT_SECTIONS = ("VIAS", "COMPONENTS", "PINS")


def fail(message):
    sys.exit(f"eco_splice: {message}")


def read_lines(path):
    with open(path) as stream:
        return stream.readlines()


def section(lines, name):
    """Lines from the section's header to its END line, or None where the file has no such section."""
    start = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line):
            start = number
        elif start is not None and line.startswith(f"END {name}"):
            return start, number
    if start is not None:
        fail(f"section {name} has no END")
    return None


def net_entries(lines, path):
    """Each net's lines in the NETS section, by name, in file order."""
    found = section(lines, "NETS")
    if found is None:
        fail(f"{path} has no NETS section")
    start, end = found
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        opening = re.match(r"\s*- (\S+)", line)
        if opening and name is None:
            name = opening.group(1)
            entries[name] = []
            order.append(name)
        if name is None:
            fail(f"{path}: line outside a net in NETS: {line.strip()}")
        entries[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        fail(f"{path}: net {name} has no closing ;")
    return start, end, entries, order


def rule_names(lines):
    found = section(lines, "NONDEFAULTRULES")
    if found is None:
        return set()
    return {match.group(1) for line in lines[found[0] + 1:found[1]] if (match := re.match(r"\s*- (\S+)", line))}


def connections(entry):
    """Pins of a net entry, from the pairs ahead of its first + or ;."""
    tokens = " ".join(entry).split()[2:]
    pins = []
    index = 0
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            fail(f"unexpected connection syntax in net {entry[0].split()[1]}")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return sorted(pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--drop-rule", help="rule of the scratch route only, with the layers' own widths")
    parser.add_argument("patched", help="DEF of the connection edits, without wires on the touched nets")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as stream:
        touched = [line.strip() for line in stream if line.strip()]
    if not touched:
        fail(f"{args.nets} lists no net")

    patched = read_lines(args.patched)
    routed = read_lines(args.routed)

    for name in KEPT_SECTIONS:
        ours, theirs = section(patched, name), section(routed, name)
        if (ours is None) != (theirs is None):
            fail(f"section {name} is in only one of the two files")
        if ours is not None and patched[ours[0]:ours[1] + 1] != routed[theirs[0]:theirs[1] + 1]:
            fail(f"the scratch route changed section {name}")

    rules = rule_names(patched)
    start, end, entries, order = net_entries(patched, args.patched)
    _, _, routed_entries, _ = net_entries(routed, args.routed)

    for name in touched:
        if name not in entries:
            fail(f"touched net {name} is not in {args.patched}")
        if name not in routed_entries:
            fail(f"touched net {name} is not in the NETS section of {args.routed}")
        if connections(entries[name]) != connections(routed_entries[name]):
            fail(f"net {name} has other pins in the scratch route")
        if len(connections(entries[name])) > 1 and "+ ROUTED" not in "".join(routed_entries[name]):
            fail(f"net {name} has no wiring in the scratch route")
        if args.drop_rule:
            dropped = re.compile(rf" TAPERRULE {re.escape(args.drop_rule)}\s+\(")
            routed_entries[name] = [dropped.sub(" (", line) for line in routed_entries[name]]
        for rule in re.findall(r"(?:NONDEFAULTRULE|TAPERRULE)\s+(\S+)", "".join(routed_entries[name])):
            if rule not in rules:
                fail(f"net {name} uses the rule {rule}, which the patched DEF lacks")
        entries[name] = routed_entries[name]

    # Every other line is the patched DEF's own, so untouched wiring stays as it was, character for character.
    temporary = args.output + ".part"
    with open(temporary, "w") as stream:
        stream.writelines(patched[:start + 1])
        for name in order:
            stream.writelines(entries[name])
        stream.writelines(patched[end:])
    os.replace(temporary, args.output)
    print(f"eco_splice: {len(touched)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
