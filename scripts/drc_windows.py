#!/usr/bin/env python3
"""DRC windows of sign-off draws"""

import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db


def windows(folder):
    """Return the column and row of every window that one draw read.

    Each window's GDS keeps the die's boundary and the shapes near the window
    with a margin, so the window's place is estimated from its shapes on a grid
    of windows of about 10 um. Layers whose extent spans about one window give
    the centre; where none does, the median centre of the layers that span
    less than two windows stands in.
    """
    found = {}
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise SystemExit(f"drc windows: no window*.gds in {folder}")
    for path in paths:
        number = int(re.search(r"window(\d+)\.gds$", path).group(1))
        report = path[:-4] + ".lyrdb"
        if not os.path.isfile(report):
            raise SystemExit(f"drc windows: {path} has no report {report}: the draw did not finish")
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        width = die.width() / math.ceil(die.width() / 10.0 - 1e-6)
        height = die.height() / math.ceil(die.height() / 10.0 - 1e-6)
        full_x, full_y, near_x, near_y = [], [], [], []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if width - 0.5 <= box.width() <= width + 3.5:
                full_x.append(box.center().x)
            if height - 0.5 <= box.height() <= height + 3.5:
                full_y.append(box.center().y)
            if box.width() < 2 * width:
                near_x.append(box.center().x)
            if box.height() < 2 * height:
                near_y.append(box.center().y)
        if not (full_x or near_x) or not (full_y or near_y):
            raise SystemExit(f"drc windows: no local shapes in {path}")
        x = statistics.median(full_x or near_x)
        y = statistics.median(full_y or near_y)
        found[number] = (int((x - die.left) // width), int((y - die.bottom) // height))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER, the drc folder of each sign-off draw")
    args = parser.parse_args()

    seen = {}
    for draw in args.draws:
        name, _, folder = draw.partition("=")
        if not folder:
            raise SystemExit(f"drc windows: give NAME=FOLDER, not {draw}")
        read = windows(folder)
        seen[name] = set(read.values())
        print(f"drc windows: {name}: {len(read)} windows read from {folder}, estimated on "
              f"{len(seen[name])} grid places")
        print(f"drc windows: {name}: column,row " + " ".join(f"{x},{y}" for x, y in sorted(seen[name])))

    union = set().union(*seen.values())
    print(f"drc windows: {len(union)} distinct windows in {len(seen)} draws")
    names = list(seen)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            print(f"drc windows: {first} and {second} share {len(seen[first] & seen[second])} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
