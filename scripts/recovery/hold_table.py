#!/usr/bin/env python3
"""Hold slack of each hold-buffer class with and without its buffers, at the slow and fast corners.

usage: hold_table.py OUT_DIR

Reads OUT_DIR/hold_buffers.tsv, hold_TAG.endpoints and the timer's hold/TAG_CORNER.tsv (TAG none for
the layout as it is). An endpoint needs its buffers at a corner where its slack without them is
below zero; the flow repaired to a margin of 15 ps before routing and 5 ps after it.
"""

import collections
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout as lay_mod  # noqa: E402
from hold_classes import CLASSES, FILE_TAGS  # noqa: E402

CORNERS = ["slow", "fast"]
MARGIN_PS = 15.0
NEED_BOUNDS = [0.0, 5.0, MARGIN_PS]
LEVELS = len(NEED_BOUNDS) + 2


def read_slacks(path):
    slacks = {}
    with open(path) as tsv:
        next(tsv)
        for line in tsv:
            pin, slack = line.rstrip("\n").split("\t")
            slacks[pin] = float(slack)
    if not slacks:
        lay_mod.fail(f"{path} has no endpoints")
    return slacks


def summary(values):
    if not values:
        return ["", ""]
    return [f"{min(values):.1f}", f"{statistics.median(values):.1f}"]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    base = {corner: read_slacks(f"{out}/hold/none_{corner}.tsv") for corner in CORNERS}

    buffers_of = collections.defaultdict(list)
    stage_of = {}
    with open(f"{out}/hold_buffers.tsv") as tsv:
        next(tsv)
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            buffers_of[fields[4]].append(fields[0])
            stage_of[fields[0]] = fields[3]
    endpoints_of = collections.defaultdict(list)
    with open(f"{out}/hold_endpoints.tsv") as tsv:
        next(tsv)
        for line in tsv:
            buffer, pin = line.rstrip("\n").split("\t")
            endpoints_of[buffer].append(pin)

    slack_rows = []
    need_rows = []
    stage_need = collections.Counter()
    error_rows = []
    for kind in CLASSES:
        tag = FILE_TAGS[kind]
        with open(f"{out}/hold_{tag}.endpoints") as listing:
            pins = listing.read().split()
        if not pins:
            continue
        unbuffered = {corner: read_slacks(f"{out}/hold/{tag}_{corner}.tsv") for corner in CORNERS}
        for corner in CORNERS:
            missing = [pin for pin in pins if pin not in unbuffered[corner] or pin not in base[corner]]
            if missing:
                lay_mod.fail(f"{len(missing)} endpoints of {kind} are not timed at {corner}, such as {missing[:3]}")
            before = [base[corner][pin] for pin in pins]
            after = [unbuffered[corner][pin] for pin in pins]
            slack_rows.append([kind, corner, len(pins), *summary(before), *summary(after),
                               sum(1 for s in after if s < 0), sum(1 for s in after if s < MARGIN_PS)])

        # the corner that needs each endpoint's buffers, and for a buffer the most demanding of its endpoints
        def need_of(pin):
            slow, fast = unbuffered["slow"][pin], unbuffered["fast"][pin]
            if slow < 0:
                return 0
            return 1 + sum(1 for bound in NEED_BOUNDS if fast >= bound)

        need = collections.Counter(need_of(pin) for pin in pins)
        buffer_need = collections.Counter()
        for buffer in buffers_of[kind]:
            level = min(need_of(pin) for pin in endpoints_of[buffer])
            buffer_need[level] += 1
            stage_need[(stage_of[buffer], level)] += 1
        need_rows.append([kind, "endpoints", len(pins)] + [need[level] for level in range(LEVELS)])
        need_rows.append(["", "buffers", len(buffers_of[kind])] + [buffer_need[level] for level in range(LEVELS)])

        # error of the estimates: the class's nets estimated, buffers in
        for corner in CORNERS:
            estimated = read_slacks(f"{out}/hold/estimated_{tag}_{corner}.tsv")
            errors = [estimated[pin] - base[corner][pin] for pin in pins]
            error_rows.append([kind, corner, len(pins), f"{statistics.mean(errors):+.1f}",
                               f"{min(errors):+.1f}", f"{max(errors):+.1f}",
                               f"{100.0 * sum(1 for e in errors if abs(e) <= 2.0) / len(errors):.0f}%"])

    text = lay_mod.table(["class", "corner", "endpoints", "worst with", "median with", "worst without",
                          "median without", "below 0", f"below {MARGIN_PS:.0f}"], slack_rows,
                         "Hold slack (ps) at the endpoints of each class, with and without its buffers")
    needs = ["fail at slow", "fail at fast only", "0 to 5 ps at fast", f"5 to {MARGIN_PS:.0f} ps",
             f"{MARGIN_PS:.0f} ps or more"]
    text += "\n" + lay_mod.table(["class", "", "all"] + needs, need_rows,
                                 "Endpoints by the corner at which they fail without their class's buffers, "
                                 "and buffers by their most demanding endpoint")
    stages = sorted({stage for stage, _ in stage_need})
    rows = [[stage, sum(stage_need[(stage, level)] for level in range(LEVELS))]
            + [stage_need[(stage, level)] for level in range(LEVELS)] for stage in stages]
    text += "\n" + lay_mod.table(["first in", "buffers"] + needs, rows, "Hold buffers by stage and need")
    text += "\n" + lay_mod.table(["class", "corner", "endpoints", "mean", "least", "most", "within 2 ps"], error_rows,
                                 "Error of the estimates (ps): slack with the class's nets estimated, less "
                                 "slack on extracted parasitics, buffers in")

    # whole-layout worst, as a check of the timing set-up against sign-off
    rows = []
    for corner in CORNERS:
        worst = min(base[corner].items(), key=lambda item: item[1])
        worst_data = min(((p, s) for p, s in base[corner].items() if not p.endswith("/SE")), key=lambda item: item[1])
        rows.append([corner, len(base[corner]), f"{worst_data[1]:.2f}", worst_data[0], f"{worst[1]:.2f}", worst[0]])
    text += "\n" + lay_mod.table(["corner", "endpoints", "worst but SE", "at", "worst", "at"], rows,
                                 "Layout as built, hold slack (ps)")

    with open(f"{out}/hold_slack.rst", "w") as rst:
        rst.write(text)
    print(text)


if __name__ == "__main__":
    main()
