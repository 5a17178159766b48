#!/usr/bin/env python3
"""The flow's KLayout deck on the windows of the die that sign-off's draws did not judge.

usage: python3 scripts/drc_clips.py LYDRC GDS OUT_DIR JOBS MARGIN WIDTH HEIGHT COLUMNS ROWS DRAW_OUT...

GDS is the copy that scripts/drc_layout.py prepares (SRAM pins drawn), with source.txt and
black_boxes.txt beside it. Each window of the COLUMNS by ROWS grid that no draw judged is clipped as
sign-off clips its own: every shape that touches the window grown by MARGIN um is copied whole and
flat, in die coordinates. The whole deck then runs flat on each clip, several side by side, and a
marker counts for the window that holds its centre. OUT_DIR gets a merged bdm.lyrdb of those markers
with source.txt and black_boxes.txt, so that scripts/drc_windows.py --deck judges it like a
whole-die run, and windows.txt, the windows that the clips judged.
"""

import concurrent.futures
import hashlib
import pathlib
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import drc_deck  # noqa: E402
import drc_windows  # noqa: E402


TAP_REACH = 31.0


def fail(message):
    print(f"drc_clips: FAIL, {message}", flush=True)
    raise SystemExit(1)


def clip(layout, top, box, taps, target):
    """Every shape that touches box, whole and flat, into a layout of its own, with the well taps
    within TAP_REACH of it: the latch-up rule ACTIVE.LUP.1 looks 30 um around each device for a tap,
    and a clip without the taps beyond its margin fails it everywhere."""
    out = db.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(top.name)
    reach = box.enlarged(int(TAP_REACH / layout.dbu), int(TAP_REACH / layout.dbu))
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(out.layer(info))
        found = top.begin_shapes_rec_touching(index, box)
        while not found.at_end():
            shapes.insert(found.shape(), found.trans())
            found.next()
        if taps:
            found = top.begin_shapes_rec_touching(index, reach)
            found.unselect_all_cells()
            found.select_cells(taps)
            while not found.at_end():
                shapes.insert(found.shape(), found.trans())
                found.next()
    part = target.with_name(target.stem + "_part.gds")
    out.write(str(part))
    part.rename(target)


def finished_before(gds):
    log = gds.with_suffix(".log")
    return (log.exists() and gds.with_suffix(".lyrdb").exists()
            and log.read_text().rstrip().split("\n")[-1].strip() == drc_deck.FINISHED)


def run(deck, gds):
    # A clip that a stopped run of the same layout and deck has finished is not run again.
    if finished_before(gds):
        return True, 0.0
    started = time.monotonic()
    with open(gds.with_suffix(".log"), "w") as out:
        status = subprocess.run(["nice", "klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={gds.with_suffix('.lyrdb')}"],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    log = gds.with_suffix(".log").read_text().rstrip().split("\n")
    finished = status == 0 and log[-1].strip() == drc_deck.FINISHED and gds.with_suffix(".lyrdb").exists()
    return finished, time.monotonic() - started


def main():
    if len(sys.argv) < 11:
        raise SystemExit(__doc__)
    source, gds, out = sys.argv[1], pathlib.Path(sys.argv[2]).resolve(), pathlib.Path(sys.argv[3]).resolve()
    jobs, margin = int(sys.argv[4]), float(sys.argv[5])
    width, height, columns, rows = float(sys.argv[6]), float(sys.argv[7]), int(sys.argv[8]), int(sys.argv[9])
    draws = [pathlib.Path(path) for path in sys.argv[10:]]
    pitch = (width / columns, height / rows)

    # windows judged by the draws
    judged = set()
    for draw in draws:
        clips = sorted((draw / "drc").glob("window*.gds"))
        if not clips:
            fail(f"{draw} holds no window clips")
        judged |= {drc_windows.window_of(path, *pitch) for path in clips}
    left = sorted({(column, row) for column in range(columns) for row in range(rows)} - judged)
    print(f"drc_clips: the draws judged {len(judged)} of {columns * rows} windows, {len(left)} left", flush=True)

    # the whole deck, flat, as one part
    text = ElementTree.parse(source).getroot().findtext("text")
    if not text:
        fail(f"{source} holds no deck text")
    copies, _ = drc_deck.split(text, 1, {})
    copy = copies[0][0]
    clips_dir = out / "clips"
    stamp = hashlib.sha256((gds.parent / "source.txt").read_bytes() + copy.encode() + str(margin).encode()).hexdigest()
    if not (clips_dir / "stamp.txt").exists() or (clips_dir / "stamp.txt").read_text() != stamp:
        shutil.rmtree(clips_dir, ignore_errors=True)
        clips_dir.mkdir(parents=True)
        (clips_dir / "stamp.txt").write_text(stamp)
    deck = out / "deck_flat.drc"
    deck.write_text(copy)

    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    unit = 1 / layout.dbu
    taps = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("TAPCELL")]
    if not taps:
        fail(f"{gds} holds no tap cell")
    files = []
    for column, row in left:
        box = db.Box(int((column * pitch[0] - margin) * unit), int((row * pitch[1] - margin) * unit),
                     int(((column + 1) * pitch[0] + margin) * unit), int(((row + 1) * pitch[1] + margin) * unit))
        path = clips_dir / f"window_{column:02d}_{row:02d}.gds"
        if not path.exists():
            clip(layout, top, box, taps, path)
        files.append(((column, row), path))
    print(f"drc_clips: {len(files)} clips written, the deck runs on them {jobs} at a time", flush=True)

    started = time.monotonic()
    failed = []
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        results = {pool.submit(run, deck, path): (window, path) for window, path in files}
        for future in concurrent.futures.as_completed(results):
            window, path = results[future]
            finished, seconds = future.result()
            if not finished:
                failed.append(path.name)
                print(f"drc_clips: {path.name} FAILED after {seconds:.0f} s", flush=True)
    if failed:
        fail(f"{len(failed)} clips did not finish ({', '.join(sorted(failed)[:5])}); see their logs in {clips_dir}")

    # markers of each clip in its own window, merged
    merged = rdb.ReportDatabase("ASAP7 DRC runset")
    merged.top_cell_name = top.name
    merged.original_file = str(gds)
    cell = merged.create_cell(top.name)
    categories = {}
    kept = outside = 0
    for window, path in files:
        part = rdb.ReportDatabase("")
        part.load(str(path.with_suffix(".lyrdb")))
        for category in part.each_category():
            if category.name() not in categories:
                categories[category.name()] = merged.create_category(category.name())
                categories[category.name()].description = category.description
        for item in part.each_item():
            values = list(item.each_value())
            if not values:
                fail(f"a marker in {path.with_suffix('.lyrdb')} has no shape")
            centre = values[0].box().center() if values[0].is_box() else None
            for value in values:
                for kind in ("polygon", "edge_pair", "edge"):
                    if getattr(value, f"is_{kind}")():
                        centre = getattr(value, kind)().bbox().center()
            if centre is None:
                fail(f"a marker in {path.with_suffix('.lyrdb')} is not a shape")
            if (int(centre.x // pitch[0]), int(centre.y // pitch[1])) != window:
                outside += 1
                continue
            copy_item = merged.create_item(cell.rdb_id(), categories[part.category_by_id(item.category_id()).name()].rdb_id())
            for value in values:
                copy_item.add_value(value)
            kept += 1
    merged.save(str(out / "bdm.lyrdb"))
    for name in ("source.txt", "black_boxes.txt"):
        shutil.copy(gds.parent / name, out / name)
    (out / "windows.txt").write_text("".join(f"{column} {row}\n" for column, row in left))
    print(f"drc_clips: {kept} markers in the {len(left)} windows, {outside} in the margins left to their own "
          f"windows; the clips took {time.monotonic() - started:.0f} s", flush=True)


if __name__ == "__main__":
    main()
