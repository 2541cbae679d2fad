#!/usr/bin/env python3
"""Lists which of the die's DRC windows the sign-off drc check drew, from the window files it wrote.

The drc check runs the deck on a sample of the die's windows (26 x 13 of them on this die) and
writes one GDS file for each (windowN.gds in its folder), holding the shapes that reach into that
window; it does not print which window each one is. This reads every window file in the folders
given, takes the window in which the centres of most of its shapes lie (the die's boundary layer
left out), and prints each folder's windows, the count of distinct windows over all of them, the
windows that none of them drew and a map of both.
A file from which no window can be read is an error.

    $PYTHON_EXE flow/drc_windows.py build/signoff/full/drc build/signoff/drc_31/drc ...
"""
import argparse
import collections
import glob
import os
import sys

import klayout.db as db

COLUMNS, ROWS = 26, 13
BOUNDARY = (235, 0)


def window_of(path):
    """The (column, row) of the window in which most shape centres of the file lie."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / COLUMNS
    height = die.height() / ROWS
    votes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            centre = box.center()
            column = int((centre.x - die.left) // width)
            row = int((centre.y - die.bottom) // height)
            if 0 <= column < COLUMNS and 0 <= row < ROWS:
                votes[(column, row)] += 1
            shapes.next()
    if not votes:
        raise SystemExit(f'drc_windows: no shape in {path}, so its window is unknown')
    return votes.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('folders', nargs='+', help="the drc folders of sign-off runs")
    args = parser.parse_args()
    union = set()
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
        if not files:
            sys.exit(f'drc_windows: no window files in {folder}')
        windows = [window_of(path) for path in files]
        distinct = set(windows)
        union |= distinct
        shown = ' '.join(f'{column},{row}' for column, row in sorted(distinct))
        print(f'{folder}: {len(files)} files, {len(distinct)} distinct windows: {shown}')
    print(f'all folders: {len(union)} distinct windows of {COLUMNS * ROWS}')
    missing = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in union]
    print(f'drawn by none: {len(missing)} windows: ' + ' '.join(f'{column},{row}' for column, row in missing))

    # map of the die, north up: # drawn, . drawn by none
    for row in reversed(range(ROWS)):
        print(''.join('#' if (column, row) in union else '.' for column in range(COLUMNS)))


if __name__ == '__main__':
    main()
