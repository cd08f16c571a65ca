"""Strict reading of a hand-off session's log from the router: every line must have a known form."""

import argparse
import re
import sys

BANNER = re.compile(r"generated-by: .+")
FILE_READ = re.compile(r"read (\S+) generated-by: .+")
MESSAGE = re.compile(r"\[(INFO|WARNING|ERROR|CRITICAL) ([A-Z]+-\d+)\] (.*)")
NO_LIBERTY = re.compile(r"LEF master (\S+) has no liberty cell\.")
OWN = re.compile(r"handoff: (.*)")
PHYSICAL = re.compile(r"physical-only (\S+) \d+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=int, default=0, help="exit status of the session")
    parser.add_argument("--require", action="append", default=[], help="a line that the log must hold")
    parser.add_argument("--accept-warnings-after", metavar="LINE",
                        help="warnings between this line and the session's next own line are listed, not failed")
    parser.add_argument("log")
    args = parser.parse_args()

    faults = []
    infos = {}
    reads = 0
    no_liberty = {}
    physical = set()
    seen = set()
    accepted = []
    accepting = False
    with open(args.log, errors="replace") as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        seen.add(line)
        if not line.strip() or BANNER.fullmatch(line):
            continue
        if FILE_READ.fullmatch(line):
            reads += 1
            continue
        found = MESSAGE.fullmatch(line)
        if found:
            severity, ident, text = found.groups()
            if severity == "INFO":
                infos[ident] = infos.get(ident, 0) + 1
                continue
            # Fill, decap and tap masters have no Liberty cell, and the session lists each master that it found
            # to be physical only.
            master = NO_LIBERTY.fullmatch(text)
            if severity == "WARNING" and ident == "ORD-2011" and master:
                no_liberty[master.group(1)] = number
                continue
            if severity == "WARNING" and accepting:
                accepted.append(f"line {number}: {line}")
                continue
            faults.append(f"line {number}: {line}")
            continue
        found = OWN.fullmatch(line)
        if found:
            accepting = line == args.accept_warnings_after
            if found.group(1).startswith("FAIL"):
                faults.append(f"line {number}: {line}")
            physical_master = PHYSICAL.fullmatch(found.group(1))
            if physical_master:
                physical.add(physical_master.group(1))
            continue
        faults.append(f"line {number}: unparsed: {line}")

    for master, number in sorted(no_liberty.items(), key=lambda item: item[1]):
        if master not in physical:
            faults.append(f"line {number}: {master} has no Liberty cell and was not found to be physical only")
    for line in args.require:
        if line not in seen:
            faults.append(f"missing line: {line}")
    if args.status:
        faults.append(f"the session exited with {args.status}")

    summary = ", ".join(f"{ident} x{count}" for ident, count in sorted(infos.items())) or "none"
    print(f"handoff_log: {args.log}: {len(lines)} lines, {reads} files read, notes {summary}")
    for line in accepted:
        print(f"handoff_log: accepted {line}")
    for fault in faults[:40]:
        print(f"handoff_log: FAIL {fault}")
    if len(faults) > 40:
        print(f"handoff_log: FAIL and {len(faults) - 40} more")
    if faults:
        print(f"handoff_log: {args.log}: {len(faults)} faults")
        sys.exit(1)
    print(f"handoff_log: {args.log}: passed")


if __name__ == "__main__":
    main()
