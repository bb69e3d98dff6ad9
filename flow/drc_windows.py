"""Which of the die's DRC windows each sign-off drc run drew, and how many
the runs cover together.

Sign-off's drc check runs the deck on a sample of the die's windows (a
grid of GRID x GRID, 18 x 18 = 324 for this die), each cut into its own
GDS (window*.gds in the check's folder). A window's GDS holds the die's
boundary and the shapes around the window. This script finds each
window's centre from the layers whose shapes stay within a window and
its margin: the bounding box of the one with the most shapes (shapes
that cross the window's edge reach about 1 um beyond it; a window at the
outline's notch or over a macro holds shapes on one side only). The
window is the grid's column and row that hold most of that box, and they
must hold at least half of its width and of its height.

Usage: $PYTHON_EXE flow/drc_windows.py GRID DRC_FOLDER...
Prints one line per folder (its windows) and the union's count. Exits 1
on any folder without windows, a window whose centre cannot be found or
whose shapes lie across windows, or a centre off the grid.
"""

import glob
import os
import sys

import klayout.db as db

# A layer's shapes belong to the window alone when their bounding box is
# at most this wide and tall, in um (a window of 9.96 um plus its margin)
WINDOW_SPAN_MAX = 15.0
# The share of the densest layer's box that the window must hold in each axis
HELD_SHARE_MIN = 0.5


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def window_index(path, grid):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    if die.width() <= 0 or die.height() <= 0:
        fail(f"{path}: empty layout")
    boxes = []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= WINDOW_SPAN_MAX and box.height() <= WINDOW_SPAN_MAX:
            boxes.append((region.count(), box))
    if not boxes:
        fail(f"{path}: no layer lies within one window")
    densest = max(boxes, key=lambda entry: entry[0])[1]
    pitch_x = die.width() / grid
    pitch_y = die.height() / grid

    def held(low, high, origin, pitch):
        # The grid cell that holds most of [low, high], and the share it holds
        best = None
        for index in range(int((low - origin) // pitch), int((high - origin) // pitch) + 1):
            overlap = min(high, origin + (index + 1) * pitch) - max(low, origin + index * pitch)
            if best is None or overlap > best[1]:
                best = (index, overlap)
        return best[0], best[1] / max(high - low, 1e-9)

    column, share_x = held(densest.left, densest.right, die.left, pitch_x)
    row, share_y = held(densest.bottom, densest.top, die.bottom, pitch_y)
    if share_x < HELD_SHARE_MIN or share_y < HELD_SHARE_MIN:
        fail(f"{path}: the densest layer's shapes ({densest}) lie across windows: "
             f"window ({column}, {row}) holds {share_x:.0%} of their width and {share_y:.0%} of their height")
    if not (0 <= column < grid and 0 <= row < grid):
        fail(f"{path}: window ({column}, {row}) is off the {grid} x {grid} grid")
    return column, row


def main():
    if len(sys.argv) < 3:
        fail("usage: drc_windows.py GRID DRC_FOLDER...")
    grid = int(sys.argv[1])
    union = set()
    for folder in sys.argv[2:]:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            fail(f"{folder}: no window*.gds")
        drawn = {window_index(path, grid) for path in paths}
        if len(drawn) != len(paths):
            fail(f"{folder}: {len(paths)} windows but {len(drawn)} distinct places")
        new = drawn - union
        union |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(new)} not drawn before, {len(union)} of {grid * grid} so far")
    print(f"drc_windows: {len(union)} of {grid * grid} windows drawn by {len(sys.argv) - 2} runs")


if __name__ == "__main__":
    main()
