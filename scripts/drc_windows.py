#!/usr/bin/env python3
"""Windows of the die that sign-off DRC runs judged, and their markers by rule.

usage: $PYTHON_EXE scripts/drc_windows.py [--deck DRC_DIR] DIE_WIDTH DIE_HEIGHT COLUMNS ROWS OUT_DIR...

Each OUT_DIR is the --out folder of one `signoff run --only drc --seed N`. A window's clip holds
every shape that touches it, so long rails and straps reach past it. Its place is taken from the
small shapes (vias and cell pins), whose centres lie within the window: the middle of their
1st to 99th percentile range, on a grid of COLUMNS by ROWS windows over the die.

With --deck, DRC_DIR is the folder of the whole-die deck run (make drc-deck): its bdm.lyrdb,
black_boxes.txt and source.txt (sha256sum of the GDS and of the DEF it was streamed from). Each
marker falls in the window of its centre. The stock rules, those that sign-off counts but does not
judge, are the rules of the draws' violations.txt: a draw must have passed with no judged marker,
and its file must hold as many markers in as many rules as its report's note says. Every draw must
have judged the deck's layout: the same GDS file, or one streamed from the same DEF. Markers of a
black box's own pins (inside its outline, on its pin layer) are set aside, as the draws leave them
out. The check fails if a marker outside the stock rules lies in a window that no draw judged, or if
any input can't be read.
"""

import argparse
import collections
import json
import pathlib
import re

import klayout.db as db
import klayout.rdb as rdb

STOCK_NOTE = re.compile(r"^(\d+) markers lie in (\d+) rules that stock blocks break too")


def fail(message):
    print(f"drc_windows: FAIL, {message}", flush=True)
    raise SystemExit(1)


def window_of(gds, pitch_x, pitch_y):
    # Reading a clip takes seconds, so each clip's window is kept beside it, with the clip's size,
    # date and the pitch it was found for.
    gds = pathlib.Path(gds)
    cache = gds.with_name(gds.stem + ".window")
    key = f"{gds.stat().st_size} {gds.stat().st_mtime_ns} {pitch_x:.6f} {pitch_y:.6f}"
    if cache.exists():
        words = cache.read_text().split()
        if " ".join(words[:4]) == key:
            return int(words[4]), int(words[5])
    window = find_window(gds, pitch_x, pitch_y)
    cache.write_text(f"{key} {window[0]} {window[1]}\n")
    return window


def find_window(gds, pitch_x, pitch_y):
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
        fail(f"no small shape in {gds}, so its place is unknown")
    xs.sort()
    ys.sort()
    cut = len(xs) // 100
    centre_x = (xs[cut] + xs[-1 - cut]) / 2
    centre_y = (ys[cut] + ys[-1 - cut]) / 2
    return int(centre_x // pitch_x), int(centre_y // pitch_y)


def draw_stock(out):
    """The layout files that a draw read (their sha256) and the rules of its stock markers."""
    try:
        report = json.loads((out / "report.json").read_text())
        check = report["checks"]["drc"]
        judged = check["figures"]["drc_violations"]["value"]
        notes = check["notes"]
        layout = {value for name, value in report["inputs"].items() if name.endswith((".gds", ".def"))}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{out}/report.json can't be read as a drc report ({error})")
    if check["status"] != "pass" or judged != 0:
        fail(f"{out} did not pass drc with no judged marker, so its markers are not all stock")
    counts = [STOCK_NOTE.match(note) for note in notes if STOCK_NOTE.match(note)]
    by_rule = collections.Counter(line.split()[0] for line in (out / "drc" / "violations.txt").read_text().splitlines()
                                  if line.strip())
    markers, rules = (int(counts[0].group(1)), int(counts[0].group(2))) if counts else (0, 0)
    if (sum(by_rule.values()), len(by_rule)) != (markers, rules):
        fail(f"{out}/drc/violations.txt holds {sum(by_rule.values())} markers in {len(by_rule)} rules, "
             f"where its report counts {markers} in {rules}")
    return layout, by_rule


def deck_markers(folder, pitch, grid):
    """Markers of the whole-die run by window and rule, and those set aside on black boxes' pins."""
    try:
        sources = {line.split()[0] for line in (folder / "source.txt").read_text().splitlines() if line.strip()}
        boxes = []
        for line in (folder / "black_boxes.txt").read_text().splitlines():
            words = line.split()
            boxes.append((db.DBox(*map(float, words[1:5])), set(words[5:])))
    except (OSError, IndexError, ValueError) as error:
        fail(f"{folder}/source.txt or black_boxes.txt can't be read ({error})")
    if not sources:
        fail(f"{folder}/source.txt names no layout file")

    database = rdb.ReportDatabase("")
    try:
        database.load(str(folder / "bdm.lyrdb"))
    except RuntimeError as error:
        fail(f"{folder / 'bdm.lyrdb'} can't be read ({error})")
    markers, set_aside = [], collections.Counter()
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        # The deck names M1.S.2 only in its description.
        rule = (category.name().strip() or category.description).split(" : ")[0].strip()
        # The deck names LIG.LISD.S.7 twice over, with its description, where sign-off names it once.
        half = len(rule) // 2
        if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
            rule = rule[:half]
        values = list(item.each_value())
        if not values:
            fail(f"a {rule} marker in {folder / 'bdm.lyrdb'} has no shape")
        for value in values:
            if value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_box():
                box = value.box()
            else:
                fail(f"a {rule} marker in {folder / 'bdm.lyrdb'} is not a shape: {value}")
            if any(outline.contains(box.p1) and outline.contains(box.p2) and rule.split(".")[0] in layers
                   for outline, layers in boxes):
                set_aside[rule] += 1
                continue
            column = min(max(int(box.center().x // pitch[0]), 0), grid[0] - 1)
            row = min(max(int(box.center().y // pitch[1]), 0), grid[1] - 1)
            markers.append(((column, row), rule, box))
    return sources, markers, set_aside


def counts(counter):
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counter.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--deck", type=pathlib.Path)
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("columns", type=int)
    parser.add_argument("rows", type=int)
    parser.add_argument("outs", type=pathlib.Path, nargs="+")
    args = parser.parse_args()
    grid = (args.columns, args.rows)
    pitch = (args.width / args.columns, args.height / args.rows)

    if args.deck:
        sources, markers, set_aside = deck_markers(args.deck, pitch, grid)

    judged = set()
    stock = collections.Counter()
    for out in args.outs:
        clips = sorted((out / "drc").glob("window*.gds"))
        violations = out / "drc" / "violations.txt"
        if not clips or not violations.exists():
            fail(f"{out} holds no window clips or no violations.txt")
        if args.deck:
            layout, rules = draw_stock(out)
            if not layout & sources:
                fail(f"{out} judged another layout: neither its GDS nor its DEF is the deck's")
            stock.update(rules)
        windows = {window_of(gds, *pitch) for gds in clips}
        if len(windows) != len(clips):
            fail(f"{len(clips)} clips in {out} fall on {len(windows)} windows")
        by_rule = collections.Counter(line.split()[0] for line in violations.read_text().splitlines() if line.strip())
        new = len(windows - judged)
        judged |= windows
        print(f"{out.name}: {len(windows)} windows, {new} not judged before, {len(judged)} of {grid[0] * grid[1]} so far")
        print("  markers: " + counts(by_rule))

    if not args.deck:
        print(f"judged {len(judged)} of {grid[0] * grid[1]} windows")
        for row in reversed(range(grid[1])):
            print("  " + "".join("#" if (column, row) in judged else "." for column in range(grid[0])))
        return

    print(f"stock rules, from the violations.txt of the draws above ({len(stock)}): {', '.join(sorted(stock))}")

    left = {(column, row) for column in range(grid[0]) for row in range(grid[1])} - judged
    in_judged = collections.Counter(rule for window, rule, _ in markers if window in judged)
    in_left = collections.Counter(rule for window, rule, _ in markers if window in left)
    wrong = [(window, rule, box) for window, rule, box in markers if window in left and rule not in stock]
    print(f"deck over the whole die: {len(markers)} markers, and {sum(set_aside.values())} set aside on black "
          f"boxes' own pins ({counts(set_aside)})")
    print(f"  in the {len(judged)} windows judged: " + counts(in_judged))
    print(f"  in the {len(left)} windows left: " + counts(in_left))

    # map, north up: # judged, . left, X left with a marker outside the stock rules
    bad = {window for window, _, _ in wrong}
    print(f"judged {len(judged)} of {grid[0] * grid[1]} windows; X marks a window left with a marker outside the stock rules")
    for row in reversed(range(grid[1])):
        print("  " + "".join("#" if (column, row) in judged else "X" if (column, row) in bad else "."
                             for column in range(grid[0])))

    if wrong:
        for (column, row), rule, box in wrong[:50]:
            print(f"  {rule} at ({box.left:.4f}, {box.bottom:.4f}; {box.right:.4f}, {box.top:.4f}) in window column {column} row {row}")
        fail(f"{len(wrong)} markers outside the stock rules lie in {len(bad)} windows that no draw judged "
             f"({counts(collections.Counter(rule for _, rule, _ in wrong))})")
    print(f"drc_windows: PASS, every marker in the {len(left)} windows left is in a stock rule")


if __name__ == "__main__":
    main()
