"""The design description of a speed grade, written to standard output.

    python3 flow/grade_tree.py DESIGN.json --copy build/eco/src --period 0.909 --sdc constraints/NAME.sdc \
        [--runs build/eco/design.json]

DESIGN.json is a description of the base or of release 1.1's patched copy. Its sources, bench, vectors, model and
specification are taken from the copy, the core clock gets the grade's period, and every bench run gets
+period_ns, so that the crossings between clk and hclk run at the grade's ratio. --runs takes the bench runs
from another description: the patched copy's fault cases hold expected logs only for the patched bench's runs.
"""

import argparse
import json
import os
import sys


def moved(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--copy", required=True)
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--sdc", required=True, nargs="+")
    parser.add_argument("--runs")
    args = parser.parse_args()
    copy = args.copy.rstrip("/")
    with open(args.design) as stream:
        design = json.load(stream)

    design["files"] = [moved(path, copy) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, copy) for path in bench.get(key, [])]
    for key in ("spec", "model"):
        design[key] = moved(design[key], copy)

    # core clock
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(cores) != 1:
        sys.exit(f"grade_tree.py: {args.design} has {len(cores)} clocks on clk, expected one")
    cores[0]["period_ns"] = args.period
    cores[0]["target_ns"] = args.period

    # bench runs: the copy's vectors and the grade's period
    cases = os.path.join(copy, "tests/cases")
    plusargs = bench["plusargs"]
    if args.runs:
        with open(args.runs) as stream:
            plusargs = json.load(stream)["bench"]["plusargs"]
    runs = []
    for entry in plusargs:
        if "+cases=" not in entry:
            entry += f" +cases={cases}"
        if "+period_ns=" in entry:
            sys.exit(f"grade_tree.py: a bench run already sets its period: {entry}")
        runs.append(f"{entry} +period_ns={args.period:g}")
    bench["plusargs"] = runs

    design["flow"]["sdc"] = args.sdc
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
