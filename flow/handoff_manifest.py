"""Manifest of a level's hand-off folder: every file with its size, SHA-256 and what it holds."""

import argparse
import hashlib
import os
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def note(name, level, rules):
    if name == f"{level}.gds":
        return "layout of the routed level, with the kit's cells and every hardened block's own layout merged"
    if name == f"{level}.lef":
        return "abstract of the routed level"
    if name == f"{level}.v":
        return "routed netlist"
    if name == f"{level}.spef":
        return (f"parasitics of the final stage's one extraction ({rules}). The kit has one set of RC rules, "
                "so this file serves the SS, TT and FF corners alike")
    found = re.fullmatch(rf"{level}_(slow|typical|fast)\.lib", name)
    if found:
        return (f"timing view at {CORNERS[found.group(1)]} in the functional mode, written in a session of its own "
                "from the constraints without driving cells. The model leaves out path exceptions given with -to "
                "or -through, as the timer warned when writing it")
    found = re.fullmatch(rf"{level}_(func|bist|shift)_(slow|typical|fast)\.sdc", name)
    if found:
        return (f"constraints of mode {found.group(1)} at {CORNERS[found.group(2)]} as sign-off reads them, written "
                "by the timer on the routed database with its parasitics and the clock tree counted as built, so "
                "the port budgets name the reference pin chosen at this corner. Times are in ps and capacitances "
                "in fF, the units of the kit's Liberty files, and the file sets no units")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="name of the extraction rules of the final stage")
    parser.add_argument("folder")
    args = parser.parse_args()

    level = os.path.basename(os.path.normpath(args.folder))
    rows = []
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if name == "manifest.tsv":
            continue
        text = note(name, level, args.rules)
        if text is None or not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {path} is no view of {level}")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, os.path.getsize(path), digest.hexdigest(), text))
    if not rows:
        sys.exit(f"handoff_manifest: {args.folder} holds no views")

    with open(os.path.join(args.folder, "manifest.tsv"), "w") as stream:
        stream.write("file\tbytes\tsha256\tnote\n")
        for row in rows:
            stream.write("\t".join(str(field) for field in row) + "\n")
    print(f"handoff_manifest: {len(rows)} files of {level}, {sum(row[1] for row in rows)} bytes")


if __name__ == "__main__":
    main()
