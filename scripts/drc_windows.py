#!/usr/bin/env python3
"""Which 10 um windows of a die the sign-off DRC runs drew, over several runs."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
# The die is cut into as many equal windows as 10 um fit, rounded up, in each
# direction.
# Each window is drawn with a margin of up to 2 um, so a layer that it clips
# spans at most 14.5 um. Rails, straps and macro pins reach past a window and
# a lone cell by a macro's edge covers only a corner of one, so on each axis
# the layers that fit vote for the window under their centre, each by its
# extent.
CLIPPED = 14.5


def fail(message):
    sys.exit(f"drc_windows: {message}")


def window_of(path, die, size):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    votes = ({}, {})
    for index in layout.layer_indexes():
        region = kdb.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        bbox = region.bbox().to_dtype(layout.dbu)
        for axis, (low, high) in enumerate(((bbox.left, bbox.right), (bbox.bottom, bbox.top))):
            if high - low <= CLIPPED:
                index = int((low + high) / 2 // size[axis])
                votes[axis][index] = votes[axis].get(index, 0.0) + high - low
    if not votes[0] or not votes[1]:
        fail(f"{path}: no layer clipped to the window")
    column = max(votes[0], key=votes[0].get)
    row = max(votes[1], key=votes[1].get)
    if not (0 <= column < die[0] and 0 <= row < die[1]):
        fail(f"{path}: window ({column}, {row}) lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("drc_folders", nargs="+", type=Path)
    args = parser.parse_args()
    die = (math.ceil(args.die[0] / WINDOW_UM), math.ceil(args.die[1] / WINDOW_UM))
    size = (args.die[0] / die[0], args.die[1] / die[1])
    total = die[0] * die[1]
    union = set()
    for folder in args.drc_folders:
        windows = sorted(folder.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
        if not windows:
            fail(f"{folder}: no window GDS")
        drawn = {window_of(path, die, size) for path in windows}
        if len(drawn) != len(windows):
            fail(f"{folder}: {len(windows)} windows but {len(drawn)} distinct places")
        union |= drawn
        print(f"{folder}: {len(drawn)} windows")
    print(f"together: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    missing = sorted(set((c, r) for c in range(die[0]) for r in range(die[1])) - union, key=lambda w: (w[1], w[0]))
    print(f"never drawn: {len(missing)}")
    for row in range(die[1] - 1, -1, -1):
        print("  " + "".join("#" if (c, row) in union else "." for c in range(die[0])) + f"  y {row * size[1]:.1f}")


if __name__ == "__main__":
    main()
