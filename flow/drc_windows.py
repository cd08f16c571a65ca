#!/usr/bin/env python3
"""Count the distinct DRC windows that sign-off runs have judged on one layout.

Usage: drc_windows.py OUT_DIR...  (each a sign-off run folder with drc/windowN.gds)
"""
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_origins(run_dir):
    files = glob.glob(os.path.join(run_dir, "drc", "window*.gds"))
    if not files:
        sys.exit(f"{run_dir}: no drc/window*.gds")
    origins = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()

        # Long shapes (rails, the die's outline) keep their whole extent in the cut, so only layers that
        # stay within a window and its halo locate it.
        box = db.DBox()
        for layer in layout.layer_indexes():
            part = top.dbbox_per_layer(layer)
            if not part.empty() and part.width() <= WINDOW_UM + 4 and part.height() <= WINDOW_UM + 4:
                box += part
        if box.empty():
            sys.exit(f"{path}: no layer locates the window")
        # the die splits into whole columns and rows of about 10 um
        die = top.dbbox()
        columns = math.ceil(die.width() / WINDOW_UM)
        rows = math.ceil(die.height() / WINDOW_UM)
        column = round(box.center().x / (die.width() / columns) - 0.5)
        row = round(box.center().y / (die.height() / rows) - 0.5)
        origins.add((column, row))
    if len(origins) != len(files):
        sys.exit(f"{run_dir}: {len(files)} windows map to {len(origins)} cells")
    return origins


total = set()
for run_dir in sys.argv[1:]:
    origins = window_origins(run_dir)
    print(f"{run_dir}: {len(origins)} windows, {len(origins - total)} not judged before")
    total |= origins
print(f"distinct windows: {len(total)}")
