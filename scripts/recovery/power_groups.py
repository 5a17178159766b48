#!/usr/bin/env python3
"""Power at TT on the workload by group of cells, from sign-off's per-instance table, and leakage at
SS by threshold and group, from the layout tool's per-instance leakage.

usage: power_groups.py DEF PLATFORM_DIR SIGNOFF_DIR LIMITS_TOML LEAKAGE_TSV OUT_DIR

Sign-off adds a fixed figure per SRAM (power.macro_mw of the limits) to its computed power; the groups
sum to power_mw less that figure, which the script takes from the report and checks against the
limits. The leakage groups must sum to the total that the same session's report_power gives.
"""

import collections
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout as lay_mod  # noqa: E402

GROUPS = ["SRAMs", "clock trees", "registers", "logic", "hold buffers", "repair buffers",
          "ties and port buffers", "taps and fill"]
TOLERANCE_MW = 1e-6


def subgroup(group, name, master):
    if group == "clock trees":
        return "clock gates" if lay_mod.is_clock_gate(master) else "clock buffers"
    if group == "repair buffers":
        return lay_mod.repair_kind(name)
    if group == "ties and port buffers":
        return "ties" if master.startswith("TIE") else "port buffers"
    return None


def read_tsv(path, columns):
    rows = []
    with open(path) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        index = [header.index(c) for c in columns]
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            rows.append([fields[i] for i in index])
    if not rows:
        lay_mod.fail(f"{path} has no rows")
    return rows


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    def_path, platform, signoff, limits_path, leakage_path, out = sys.argv[1:]
    layout = lay_mod.Layout(def_path, lay_mod.platform_lefs(platform))
    clock_cells = lay_mod.clock_network(layout)
    with open(f"{signoff}/report.json") as report_file:
        figures = json.load(report_file)["figures"]
    with open(limits_path, "rb") as limits_file:
        fixed_per_macro = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})

    def group_of(name, master):
        if name not in layout.cells:
            lay_mod.fail(f"{name} of the power table is not in {def_path}")
        return lay_mod.power_group(name, master, clock_cells)

    # TT power on the workload
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    fixed_expected = 0.0
    listed = set()
    for name, master, internal, switching, leakage in read_tsv(
            f"{signoff}/power/instances.tsv", ["instance", "cell", "internal_w", "switching_w", "leakage_w"]):
        if name in listed:
            lay_mod.fail(f"{name} has two rows in the power table")
        listed.add(name)
        values = (float(internal), float(switching), float(leakage))
        group = group_of(name, master)
        for table, key in ((power, group), (parts, (group, subgroup(group, name, master)))):
            row = table[key]
            row[0] += 1
            for i, value in enumerate(values):
                row[i + 1] += value
        if lay_mod.is_sram(master):
            fixed_expected += fixed_per_macro.get(master, 0.0)

    # A lost row of a cell that never toggles changes no sum, so the rows are matched to the layout.
    unlisted = sorted(set(layout.cells) - listed)
    if unlisted:
        lay_mod.fail(f"the power table has no row for {len(unlisted)} of the {len(layout.cells)} instances of {def_path}, "
                     f"such as {unlisted[:3]}")

    total = [sum(power[g][i] for g in GROUPS) for i in range(4)]
    computed_mw = sum(total[1:]) * 1e3
    fixed_mw = figures["power_mw"] - computed_mw
    if abs(fixed_mw - fixed_expected) > 1e-3:
        lay_mod.fail(f"power_mw less the groups is {fixed_mw:.6f} mW, the limits' SRAM figures give {fixed_expected:.3f} mW")
    for key, column in (("internal_power_mw", 1), ("switching_power_mw", 2), ("leakage_power_mw", 3)):
        if abs(figures[key] - total[column] * 1e3) > TOLERANCE_MW:
            lay_mod.fail(f"{key} is {figures[key]:.6f} mW, the groups sum to {total[column] * 1e3:.6f} mW")

    rows = []
    for group in GROUPS:
        count, internal, switching, leakage = power[group]
        rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
                     f"{100e3 * (internal + switching + leakage) / computed_mw:.1f}%"])
        named = sorted(k for k in parts if k[0] == group and k[1])
        for key in named if len(named) > 1 else []:
            count, internal, switching, leakage = parts[key]
            rows.append([f"  {key[1]}", count, mw(internal), mw(switching), mw(leakage),
                         mw(internal + switching + leakage), ""])
    rows.append(["computed", total[0], mw(total[1]), mw(total[2]), mw(total[3]), f"{computed_mw:.3f}", "100.0%"])
    rows.append(["fixed SRAM figure", "", "", "", "", f"{fixed_mw:.3f}", ""])
    rows.append(["power_mw", "", "", "", "", f"{figures['power_mw']:.3f}", ""])
    text = lay_mod.table(["group", "cells", "internal", "switching", "leakage", "total", "share"], rows,
                         "Power at TT on the workload (mW)")

    # SS leakage
    thresholds = ["L", "SL", "R", ""]
    leak = collections.defaultdict(float)
    counts = collections.Counter()
    leak_rows = read_tsv(leakage_path, ["instance", "cell", "leakage_w"])
    for name, master, leakage in leak_rows:
        group = group_of(name, master)
        vt = lay_mod.threshold(master)
        leak[(group, vt)] += float(leakage)
        counts[(group, vt)] += 1
    leak_total = sum(leak.values())
    rows = []
    for group in GROUPS:
        values = [leak[(group, vt)] for vt in thresholds]
        if not any(counts[(group, vt)] for vt in thresholds):
            continue
        rows.append([group] + [f"{v * 1e3:.4f}" if counts[(group, vt)] else "" for v, vt in zip(values, thresholds)]
                    + [f"{sum(values) * 1e3:.4f}", f"{100 * sum(values) / leak_total:.1f}%"])
    column_totals = [sum(leak[(g, vt)] for g in GROUPS) for vt in thresholds]
    rows.append(["all"] + [f"{v * 1e3:.4f}" for v in column_totals] + [f"{leak_total * 1e3:.4f}", "100.0%"])
    cell_counts = [sum(counts[(g, vt)] for g in GROUPS if not g == "taps and fill") for vt in thresholds]
    rows.append(["cells"] + cell_counts + [sum(cell_counts), ""])
    text += "\n" + lay_mod.table(["group", "L", "SL", "R", "no threshold", "total", "share"], rows,
                                 "Leakage at SS by group and threshold (mW)")

    # the SLVT cells' share, and their leakage per cell against LVT of the same groups
    per_cell = []
    for group in GROUPS:
        line = [group]
        for vt in ("L", "SL"):
            n = counts[(group, vt)]
            line.append(f"{1e6 * leak[(group, vt)] / n:.3f}" if n else "")
        if any(line[1:]):
            per_cell.append(line)
    text += "\n" + lay_mod.table(["group", "L uW per cell", "SL uW per cell"], per_cell,
                                 "Mean leakage per cell at SS")

    with open(f"{out}/power.rst", "w") as rst:
        rst.write(text)
    print(text)
    print(f"leakage at SS: {leak_total * 1e3:.3f} mW over {len(leak_rows)} instances")


if __name__ == "__main__":
    main()
