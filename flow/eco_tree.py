"""The design description of the ECO's patched copy: design.json with its sources, bench, model and
specification taken from the copy, written to standard output.

    python3 flow/eco_tree.py build/eco/src > build/eco/design.json

Paths in design.json count from the project's root, so each one that the copy holds gets the copy's folder in
front. A path that the copy lacks stays as it is (the constraints are not patched). Every bench run gets
+cases= with the copy's vectors.
"""

import json
import os
import sys


def moved(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_tree.py COPY")
    copy = sys.argv[1].rstrip("/")
    with open(os.path.join(copy, "design.json")) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, copy) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, copy) for path in bench.get(key, [])]
    # the bench reads its vectors from the copy
    cases = os.path.join(copy, "tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        design[key] = moved(design[key], copy)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
