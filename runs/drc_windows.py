#!/usr/bin/env python3
"""Map of the DRC windows that two sign-off draws read on the top level.

Usage: $PYTHON_EXE runs/drc_windows.py DRAW1_DRC_FOLDER DRAW2_DRC_FOLDER
Each folder is the drc/ folder of a sign-off run while its window*.gds files are still there.
"""

import glob
import re
import sys

import klayout.db as db

# die of 470 x 392 um cut into the 47 x 40 grid of 1,880 windows
COLUMNS, ROWS = 47, 40
PITCH_X, PITCH_Y = 470.0 / COLUMNS, 392.0 / ROWS


def window_cells(folder):
    # The window's file holds the die outline whole, so its place is read from the clipped M1 shapes
    cells = set()
    files = glob.glob(folder + "/window*.gds")
    if not files:
        sys.exit(f"no window files in {folder}")
    empty = 0
    for path in files:
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(21, 0)
        region = db.Region(layout.top_cell().begin_shapes_rec(layer)) if layer is not None else db.Region()
        if region.is_empty():
            empty += 1
            continue
        box = region.bbox().to_dtype(layout.dbu)
        cells.add((int(box.center().x // PITCH_X), int(box.center().y // PITCH_Y)))
    return len(files), empty, cells


def main():
    draws = [window_cells(folder) for folder in sys.argv[1:3]]
    for number, (files, empty, cells) in enumerate(draws, 1):
        print(f"draw {number}: {files} windows, {empty} without M1, {len(cells)} grid cells")
    first, second = draws[0][2], draws[1][2]
    print(f"both draws: {len(first & second)} cells; either: {len(first | second)} of {COLUMNS * ROWS}")
    print("map, north up: 1 first draw, 2 second draw, B both")
    for row in reversed(range(ROWS)):
        line = ""
        for column in range(COLUMNS):
            cell = (column, row)
            line += "B" if cell in first and cell in second else "1" if cell in first else "2" if cell in second else "."
        print(line)


if __name__ == "__main__":
    main()
