#!/usr/bin/env python3
# =============================================================================
# drc_windows.py    Counts the distinct DRC windows judged over several draws
# =============================================================================
# Usage: $PYTHON_EXE runs/drc_windows.py OUT_FOLDER [OUT_FOLDER ...]
#
# Each OUT_FOLDER is the --out folder of a sign-off run that ran the DRC
# check; its drc/ folder holds one GDS clip a window. A clip also holds the
# straps and rails that cross it whole, so a window's place is the median
# centre of the bounding boxes of its layers that are less than 40 um on
# each side, and its key is that centre rounded to 2 um (windows lie about
# 10 um apart). The
# script prints the windows of each draw and of all draws together. It reads
# the clips only; it judges nothing.
import glob
import statistics
import sys

import klayout.db as db


def window_keys(folder):
    files = sorted(glob.glob(folder + '/drc/window*.gds'))
    if not files:
        sys.exit(f'drc_windows: no window clips in {folder}/drc')
    keys = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.is_empty():
                continue
            bounds = region.bbox().to_dtype(layout.dbu)
            if bounds.width() < 40 and bounds.height() < 40:
                xs.append(bounds.center().x)
                ys.append(bounds.center().y)
        if not xs:
            sys.exit(f'drc_windows: no local layer to place {path}')
        keys.add((round(statistics.median(xs) / 2), round(statistics.median(ys) / 2)))
    return len(files), keys


def main(folders):
    if not folders:
        sys.exit('usage: drc_windows.py OUT_FOLDER [OUT_FOLDER ...]')
    union = set()
    for folder in folders:
        count, keys = window_keys(folder)
        union |= keys
        print(f'{folder}: {count} clips, {len(keys)} distinct windows')
    print(f'all draws: {len(union)} distinct windows')


if __name__ == '__main__':
    main(sys.argv[1:])
