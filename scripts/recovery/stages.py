#!/usr/bin/env python3
"""Cells that each layout stage added or gave another cell, by the name the layout tool gave them.

usage: stages.py FLOW_DIR OUT_DIR

A cell counts to the first stage whose DEF holds its name, and a resize to the stage whose DEF first
shows the new cell. A name that one stage removed and a later one used again would count to the
earlier stage; the table of removals shows whether that can have happened.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout as lay_mod  # noqa: E402

STAGES = ["1_floorplan", "2_power_grid", "3_scan_swap", "4_global_place", "5_scan_stitch", "6_detail_place",
          "7_clock_tree", "8_route", "9_eco"]
# read only where the flow has them: spare cells and leakage recovery
OPTIONAL_STAGES = {"4_spares": "4_global_place", "10_leakage": "9_eco"}


def kind(name, master):
    if lay_mod.HOLD.match(name):
        return "hold"
    repair = lay_mod.repair_kind(name)
    if repair:
        return repair
    if lay_mod.CLOCK_NAME.search(name):
        return "clock tree"
    if lay_mod.PORT_BUFFER.match(name):
        return "port buffer"
    if re.match(r"^remap\d+$", name):
        return "remap"
    return "other"


def base_cell(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    flow, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    stages = list(STAGES)
    for stage, after in OPTIONAL_STAGES.items():
        if os.path.exists(f"{flow}/{stage}.def"):
            stages.insert(stages.index(after) + 1, stage)
    masters = {}
    for stage in stages:
        cells = lay_mod.read_components(f"{flow}/{stage}.def")
        masters[stage] = {n: m for n, m in cells.items() if not lay_mod.is_physical(m)}
    final = masters[stages[-1]]

    # new cells by stage and kind, of those in the final layout
    kinds = sorted({kind(n, m) for n, m in final.items()} - {"other"}) + ["other"]
    added = collections.defaultdict(collections.Counter)
    first = {}
    for name in final:
        for stage in stages:
            if name in masters[stage]:
                first[name] = stage
                break
        added[first[name]][kind(name, final[name])] += 1
    rows = [[stage] + [added[stage].get(k, 0) or "" for k in kinds] for stage in stages]
    rows.append(["final"] + [sum(1 for n, m in final.items() if kind(n, m) == k) for k in kinds])
    text = lay_mod.table(["first in"] + kinds, rows, "Cells of the final layout by the stage that added them")

    # removals: names a stage had that the next one lacks
    removed = []
    for before, after in zip(stages, stages[1:]):
        gone = collections.Counter(kind(n, m) for n, m in masters[before].items() if n not in masters[after])
        removed.append([f"{before} to {after}", sum(gone.values()),
                        ", ".join(f"{k} {c}" for k, c in gone.most_common())])
    text += "\n" + lay_mod.table(["stages", "removed", "by kind"], removed, "Cells that a stage took out")

    # cell changes of the same name, size apart from threshold
    changes = []
    for before, after in zip(stages, stages[1:]):
        sized = collections.Counter()
        swapped = collections.Counter()
        other = collections.Counter()
        for name, master in masters[after].items():
            was = masters[before].get(name)
            if was is None or was == master:
                continue
            if base_cell(was) == base_cell(master):
                swapped[kind(name, master)] += 1
            elif re.sub(r"x\d+.*", "", was) == re.sub(r"x\d+.*", "", master):
                sized[kind(name, master)] += 1
            else:
                other[kind(name, master)] += 1
        changes.append([f"{before} to {after}", sum(sized.values()), sum(swapped.values()), sum(other.values()),
                        ", ".join(f"{k} {c}" for k, c in (sized + swapped + other).most_common())])
    text += "\n" + lay_mod.table(["stages", "resized", "threshold only", "other function", "by kind"], changes,
                                 "Cells that kept their name and changed cell")

    with open(f"{out}/stages.rst", "w") as rst:
        rst.write(text)
    print(text)


if __name__ == "__main__":
    main()
