#!/usr/bin/env python3
"""Windows of the die that sign-off DRC runs judged, and their markers by rule.

usage: $PYTHON_EXE scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT COLUMNS ROWS OUT_DIR...

Each OUT_DIR is the --out folder of one `signoff run --only drc --seed N`. A window's clip holds
every shape that touches it, so long rails and straps reach past it. Its place is taken from the
small shapes (vias and cell pins), whose centres lie within the window: the middle of their
1st to 99th percentile range, on a grid of COLUMNS by ROWS windows over the die.
"""

import collections
import pathlib
import sys

import klayout.db as db


def window_of(gds, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() * layout.dbu < 0.2 and box.height() * layout.dbu < 0.2:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
            shapes.next()
    if not xs:
        raise SystemExit(f"drc_windows: FAIL, no small shape in {gds}, so its place is unknown")
    xs.sort()
    ys.sort()
    cut = len(xs) // 100
    centre_x = (xs[cut] + xs[-1 - cut]) / 2
    centre_y = (ys[cut] + ys[-1 - cut]) / 2
    return int(centre_x // pitch_x), int(centre_y // pitch_y)


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    pitch_x, pitch_y = width / columns, height / rows

    judged = set()
    for out in map(pathlib.Path, sys.argv[5:]):
        clips = sorted((out / "drc").glob("window*.gds"))
        markers = out / "drc" / "violations.txt"
        if not clips or not markers.exists():
            raise SystemExit(f"drc_windows: FAIL, {out} holds no window clips or no violations.txt")
        windows = {window_of(gds, pitch_x, pitch_y) for gds in clips}
        if len(windows) != len(clips):
            raise SystemExit(f"drc_windows: FAIL, {len(clips)} clips in {out} fall on {len(windows)} windows")
        by_rule = collections.Counter(line.split()[0] for line in markers.read_text().splitlines() if line.strip())
        new = len(windows - judged)
        judged |= windows
        print(f"{out.name}: {len(windows)} windows, {new} not judged before, {len(judged)} of {columns * rows} so far")
        print("  markers: " + (", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) or "none"))

    # map, north up: # judged, . not judged
    print(f"judged {len(judged)} of {columns * rows} windows")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in judged else "." for column in range(columns)))


if __name__ == "__main__":
    main()
