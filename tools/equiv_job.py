#!/usr/bin/env python3
"""Job file and netlist copy for an eqcheck run of one level, and the verdict of its report."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"equiv_job: {message}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_ports(text, top, ports):
    """Turns the named outputs of the top into plain wires, so that the netlist matches a reference
    written with --remove-port."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header of {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{port} is not a port of {top} in the netlist")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def write_job(args):
    work = Path(args.work)
    inputs = work / "in"
    if work.resolve() != work.absolute():
        fail(f"{work} runs through a symbolic link, which the checker refuses")
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = Path(args.netlist).read_text()
    if args.remove_port:
        netlist = remove_ports(netlist, args.top, args.remove_port)
    (inputs / "net.v").write_text(netlist)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if args.constant:
        held = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in args.constant))
        lines.append(f"constants: {{{held}}}")

    # Hints are copied below the work folder, because the checker reads none from elsewhere.
    if args.hints:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.hints, inputs / "stages")
        lines.append("hints: ['in/stages']")

    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


def check_verdict(args):
    path = Path(args.report)
    if not path.is_file():
        fail(f"no report {path}")
    report = json.loads(path.read_text())
    verdict = report.get("verdict")
    code = report.get("exit_code")
    wall = report.get("resources", {}).get("wall_s")
    print(f"equivalence {verdict} (exit {code}) in {wall:.1f} s" if wall is not None else
          f"equivalence {verdict} (exit {code})")
    if verdict != "EQUIVALENT" or code != 0:
        print(f"  {report.get('why', '')}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--work", required=True)
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    job.add_argument("--remove-port", action="append", default=[])
    job.add_argument("--hints")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=1800)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("report")

    args = parser.parse_args()
    if args.command == "job":
        write_job(args)
    else:
        check_verdict(args)


if __name__ == "__main__":
    main()
