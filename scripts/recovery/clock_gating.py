#!/usr/bin/env python3
"""Registers behind clock gates, by unit, with their TT power on the workload, and each clock gate's
enable duty from sign-off's activity annotation.

usage: clock_gating.py DEF PLATFORM_DIR SIGNOFF_DIR OUT_DIR

A register is gated when the clock net of its CLK pin, traced back through buffers and inverters,
comes from the GCLK pin of a clock gate. The activity annotation gives each pin a toggle rate (per
second) and a duty (share of the time high). A gate's enable duty is the duty of its ENA pin; the
share of clock pulses that it passes is its GCLK toggle rate over its CLK toggle rate.
"""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout as lay_mod  # noqa: E402
from power_groups import read_tsv  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TOP_GROUPS = 20


def read_activity(path):
    """{pin as instance.PIN or port: (toggles per second, duty)}."""
    found = {}
    with open(path) as annotation:
        for line in annotation:
            match = ACTIVITY.match(line.rstrip("\n"))
            if match:
                found[lay_mod.unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not found:
        lay_mod.fail(f"{path} has no activity lines")
    return found


def unit_of(name):
    """First two hierarchy levels above the cell, with generate indices folded."""
    levels = name.split(".")[:-1][:2]
    return re.sub(r"\[\d+\]", "[*]", ".".join(levels)) if levels else "(top)"


def signal_of(name):
    """Register array of a synthesized register name: bit indices and cell suffix taken off, generate
    indices folded."""
    name = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_.*$", "", name))
    return re.sub(r"\[\d+\]", "[*]", name)


def gate_family(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_icg$", "", name))


def clock_labels(layout):
    """{net: (root port, clock gate or None)} over the clock network."""
    labels = {}
    work = [(layout.net_of[("PIN", root)], root, None) for root in ("core_clk", "ctl_clk")]
    while work:
        net, root, gate = work.pop()
        if net in labels:
            continue
        labels[net] = (root, gate)
        for inst, pin in layout.nets[net][1]:
            if inst == "PIN":
                continue
            master = layout.cells[inst]
            if lay_mod.is_clock_gate(master) and pin == "CLK":
                work += [(layout.net_of[(inst, out)], root, inst) for out in layout.outputs(inst)]
            elif lay_mod.is_buffer(master) or lay_mod.is_inverter(master):
                work += [(layout.net_of[(inst, out)], root, gate) for out in layout.outputs(inst)]
    return labels


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, platform, signoff, out = sys.argv[1:]
    layout = lay_mod.Layout(def_path, lay_mod.platform_lefs(platform))
    labels = clock_labels(layout)
    activity = read_activity(f"{signoff}/activity/activity.tcl")
    power = {name: float(total) for name, total in
             read_tsv(f"{signoff}/power/instances.tsv", ["instance", "total_w"])}

    registers = {}
    for name, master in layout.cells.items():
        if not lay_mod.is_register(master):
            continue
        net = layout.net_of.get((name, "CLK"))
        if net not in labels:
            lay_mod.fail(f"register {name} is not clocked from core_clk or ctl_clk")
        registers[name] = labels[net]
    gates = sorted(name for name, master in layout.cells.items() if lay_mod.is_clock_gate(master))
    cascaded = [g for g in gates if labels[layout.net_of[(g, "CLK")]][1] is not None]

    # totals by clock
    rows = []
    for root in ("core_clk", "ctl_clk", None):
        chosen = [n for n, (r, _) in registers.items() if root is None or r == root]
        gated = [n for n in chosen if registers[n][1]]
        rows.append([root or "both", len(chosen), len(gated), f"{100.0 * len(gated) / len(chosen):.1f}%",
                     f"{1e3 * sum(power[n] for n in chosen):.3f}", f"{1e3 * sum(power[n] for n in gated):.3f}"])
    text = lay_mod.table(["clock", "registers", "gated", "share", "register mW", "of it gated"], rows,
                         "Registers behind a clock gate")
    if cascaded:
        text += f"\nClock gates behind another gate: {len(cascaded)}\n"

    # by unit
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (_, gate) in registers.items():
        row = units[unit_of(name)]
        row[0] += 1
        row[2] += power[name]
        if gate:
            row[1] += 1
        else:
            row[3] += power[name]
    rows = [[unit, n, g, f"{100.0 * g / n:.0f}%", f"{1e3 * p:.3f}", f"{1e3 * u:.3f}"]
            for unit, (n, g, p, u) in sorted(units.items(), key=lambda item: -item[1][3])]
    text += "\n" + lay_mod.table(["unit", "registers", "gated", "share", "register mW", "ungated mW"], rows,
                                 "Registers by unit, TT power on the workload, ungated power first")

    # gates
    behind = collections.Counter(gate for _, gate in registers.values() if gate)
    behind_power = collections.defaultdict(float)
    for name, (_, gate) in registers.items():
        if gate:
            behind_power[gate] += power[name]
    gate_rows = []
    families = collections.defaultdict(list)
    for gate in gates:
        enable = activity.get(f"{gate}.ENA")
        clock = activity.get(f"{gate}.CLK")
        gated_clock = activity.get(f"{gate}.GCLK")
        if not (enable and clock and gated_clock) or clock[0] == 0:
            lay_mod.fail(f"no activity for the pins of {gate}")
        passed = gated_clock[0] / clock[0]
        gate_rows.append([gate, layout.cells[gate], behind[gate], f"{enable[1]:.4f}", f"{passed:.4f}",
                          f"{1e3 * power[gate]:.4f}", f"{1e3 * behind_power[gate]:.3f}"])
        families[gate_family(gate)].append((behind[gate], enable[1], passed, power[gate], behind_power[gate]))
    full = lay_mod.table(["clock gate", "cell", "registers", "enable duty", "pulses passed", "gate mW",
                          "registers mW"], gate_rows, "Each clock gate on the workload")
    rows = []
    for family, members in sorted(families.items(), key=lambda item: -sum(m[4] for m in item[1])):
        duties = [m[1] for m in members]
        rows.append([family, len(members), sum(m[0] for m in members), f"{min(duties):.4f}",
                     f"{sum(duties) / len(duties):.4f}", f"{max(duties):.4f}",
                     f"{1e3 * sum(m[3] for m in members):.3f}", f"{1e3 * sum(m[4] for m in members):.3f}"])
    text += "\n" + lay_mod.table(["clock gates", "gates", "registers", "duty min", "mean", "max", "gates mW",
                                  "registers mW"], rows, "Clock gates by family, enable duty on the workload")

    # ungated register groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (root, gate) in registers.items():
        if gate:
            continue
        row = groups[(signal_of(name), root)]
        row[0] += 1
        row[1] += power[name]
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if not clock or not output:
            lay_mod.fail(f"no activity for the pins of {name}")
        row[2] += output[0] / (clock[0] / 2.0)
    ungated_total = sum(row[1] for row in groups.values())

    # all ungated registers by how often their output changes, and the gated ones for comparison
    bins = [(0.0, 0.001), (0.001, 0.01), (0.01, 0.1), (0.1, 2.0)]
    binned = collections.defaultdict(lambda: [0, 0.0])
    for name, (root, gate) in registers.items():
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        changes = output[0] / (activity[root][0] / 2.0)
        for low, high in bins:
            if low <= changes < high:
                binned[(bool(gate), low)][0] += 1
                binned[(bool(gate), low)][1] += power[name]
    rows = []
    for gated in (False, True):
        for low, high in bins:
            n, p = binned[(gated, low)]
            rows.append(["gated" if gated else "ungated", f"{1000 * low:g} to {1000 * high:g}", n, f"{1e3 * p:.3f}",
                         f"{1e6 * p / n:.3f}" if n else ""])
    text += "\n" + lay_mod.table(["registers", "changes per 1000 cycles", "bits", "mW", "uW per bit"], rows,
                                 "Registers by how often their output changes on the workload")
    rows = []
    for (signal, root), (n, p, changes) in sorted(groups.items(), key=lambda item: -item[1][1])[:TOP_GROUPS]:
        rows.append([signal, root, n, f"{1e3 * p:.3f}", f"{1e6 * p / n:.2f}", f"{1e3 * changes / n:.2f}"])
    text += "\n" + lay_mod.table(["register", "clock", "bits", "mW", "uW per bit", "changes per 1000 cycles"],
                                 rows, f"The {TOP_GROUPS} ungated register groups of highest TT power "
                                       f"(all ungated registers: {1e3 * ungated_total:.3f} mW)")

    with open(f"{out}/clock_gating.rst", "w") as rst:
        rst.write(text)
    with open(f"{out}/clock_gates.rst", "w") as rst:
        rst.write(full)
    print(text)


if __name__ == "__main__":
    main()
