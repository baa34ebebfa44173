#!/usr/bin/env python3
"""Windows read by sampled DRC draws

The sign-off command's DRC reads a sample of the die's 10 um windows, and
writes each window it cut as drc/windowN.gds in its output folder. This script
reads those files from several draws of one level, and counts the distinct
windows across the draws.

A window is known by the cut itself: for each layer, its shape count and the
bounding box of its shapes. Two files with the same key are taken as the same
window. A draw repeated with the same seed gives the same keys (run r19).

With --map, the script also prints where the windows lie, as a grid of 10 um
squares from the die's lower left corner ('#' read, '.' not read). The cut
writes cells and long wires whole, so a window's place is estimated from its
vias alone (layers 21 to 85 in steps of 10, the via layers of the kit's layer
map), which the cut bounds: the square that holds the middle of their bounding
box. Where two distinct windows land in one square, the map is only an
estimate there, and the script says how often that happened.

Usage: drc_windows.py --die-windows N [--map] OUT_DIR [OUT_DIR ...]
Each OUT_DIR is a folder that a `signoff run --only drc` wrote, or a copy of its
drc/ folder. A folder without window files, a file that holds no shapes, two
files with one key in one draw, or more distinct windows than the die has, stop
the script with exit 1.
"""

import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as db

SQUARE_UM = 10.0
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}
BOUNDARY = (235, 0)


class Window:
    """One window file: its key, the bounding box of its vias and the die's"""

    def __init__(self, path):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path}: {len(tops)} top cells, expected 1")
        cell = tops[0]
        key = []
        vias = db.Box()
        die = None
        for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
            info = layout.get_info(index)
            region = db.Region(cell.begin_shapes_rec(index))
            count = region.count()
            if count == 0:
                continue
            box = region.bbox()
            key.append((info.layer, info.datatype, count, box.left, box.bottom, box.right, box.top))
            if info.datatype == 0 and info.layer in VIA_LAYERS:
                vias = vias + box
            if (info.layer, info.datatype) == BOUNDARY:
                die = box.to_dtype(layout.dbu)
        if not key:
            raise ValueError(f"{path}: no shapes")
        self.key = tuple(key)
        self.vias = None if vias.empty() else vias.to_dtype(layout.dbu)
        self.die = die

    def square(self):
        """The 10 um square that holds the middle of the vias, or None"""
        if self.vias is None:
            return None
        centre = self.vias.center()
        return (int(centre.x // SQUARE_UM), int(centre.y // SQUARE_UM))


def draw_files(folder):
    """The window files of one draw, in window order"""
    for sub in (os.path.join(folder, "drc"), folder):
        files = glob.glob(os.path.join(sub, "window*.gds"))
        if files:
            return sorted(files, key=lambda f: int(re.search(r"window(\d+)\.gds$", f).group(1)))
    raise ValueError(f"{folder}: no window*.gds files")


def print_map(windows):
    """The squares that the windows lie in, north at the top"""
    dies = {(w.die.width(), w.die.height()) for w in windows if w.die is not None}
    if len(dies) != 1:
        print(f"error: the windows give {len(dies)} die sizes, expected 1", file=sys.stderr)
        return 1
    width, height = dies.pop()
    columns, rows = math.ceil(width / SQUARE_UM), math.ceil(height / SQUARE_UM)
    squares = collections.Counter(w.square() for w in windows)
    unplaced = squares.pop(None, 0)
    shared = sum(1 for count in squares.values() if count > 1)
    print(f"map: {columns} x {rows} squares of {SQUARE_UM:g} um, {len(squares)} marked")
    for row in range(rows - 1, -1, -1):
        print("  " + "".join("#" if squares[(column, row)] else "." for column in range(columns)))
    if unplaced:
        print(f"note: {unplaced} windows hold no via and are not on the map")
    if shared:
        print(f"note: {shared} squares hold more than one distinct window, so the map is an estimate")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--die-windows", type=int, required=True, help="how many windows the die has, from the run's note")
    parser.add_argument("--map", action="store_true", help="print where the distinct windows lie")
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()

    seen = {}
    print(f"{'draw':40s} {'windows':>8s} {'new':>5s} {'distinct so far':>16s}")
    for folder in args.draws:
        try:
            windows = [Window(f) for f in draw_files(folder)]
        except (ValueError, OSError, RuntimeError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        if len({w.key for w in windows}) != len(windows):
            print(f"error: {folder}: two files of one draw have one key", file=sys.stderr)
            return 1
        new = 0
        for window in windows:
            if window.key not in seen:
                seen[window.key] = window
                new += 1
        print(f"{folder:40s} {len(windows):8d} {new:5d} {len(seen):16d}")
    if len(seen) > args.die_windows:
        print(f"error: {len(seen)} distinct windows, more than the die's {args.die_windows}", file=sys.stderr)
        return 1
    print(f"distinct windows: {len(seen)} of {args.die_windows} ({100.0 * len(seen) / args.die_windows:.1f}%)")
    if args.map:
        return print_map(list(seen.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
