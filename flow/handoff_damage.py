"""Damaged copy of hand-off views: a port renamed in constraints, a pin taken out of a Liberty view."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", required=True, help="port whose name is changed to PORT_renamed")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", required=True, help="pin whose group is taken out")
    args = parser.parse_args()

    with open(args.sdc) as stream:
        text = stream.read()
    text, count = re.subn(rf"\[get_ports \{{{re.escape(args.port)}\}}\]", f"[get_ports {{{args.port}_renamed}}]", text)
    if not count:
        sys.exit(f"handoff_damage: {args.sdc} names no port {args.port}")
    with open(args.sdc, "w") as stream:
        stream.write(text)
    print(f"handoff_damage: {args.sdc}: {args.port} renamed {count} times")

    with open(args.lib) as stream:
        text = stream.read()
    found = re.search(rf'\n[ \t]*pin\("{re.escape(args.pin)}"\)[ \t]*\{{', text)
    if not found:
        sys.exit(f"handoff_damage: {args.lib} has no pin {args.pin}")
    depth = 0
    for end in range(found.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if not depth:
            break
    else:
        sys.exit(f"handoff_damage: {args.lib}: the group of {args.pin} does not end")
    with open(args.lib, "w") as stream:
        stream.write(text[:found.start()] + text[end + 1:])
    print(f"handoff_damage: {args.lib}: pin {args.pin} taken out ({end + 1 - found.start()} characters)")


if __name__ == "__main__":
    main()
