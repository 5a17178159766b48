#!/usr/bin/env python3
"""SRAM use on the workload and how sign-off's SRAM power is formed, with the savings that a gated SRAM
clock or held-off unused reads would give in that model.

usage: sram_power.py PLATFORM_DIR SIGNOFF_DIR LIMITS_TOML SRAM_USE_LOG OUT_DIR

The Liberty energies are read from the kit's fakeram files and from the copies that sign-off's power
step read (power/macro*.lib), and must agree. Each SRAM's internal power is rebuilt from its pins'
toggle rates in the activity annotation and must match sign-off's instance table to 0.1%.
"""

import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout as lay_mod  # noqa: E402
from clock_gating import read_activity  # noqa: E402
from power_groups import read_tsv  # noqa: E402

SRAMS = ["u_smp_ram0", "u_smp_ram1", "u_smp_ram2", "u_smp_ram3", "u_fs_ram", "u_lag_ram"]


def read_liberty_power(path):
    """({pin: (width, energy per transition in pJ)}, leakage in uW) of a single-cell memory Liberty."""
    pins = {}
    leakage = None
    stack = []
    widths = {}
    with open(path) as lib:
        text = lib.read()
    for match in re.finditer(r"type\s*\((\w+)\)\s*\{[^}]*bit_width\s*:\s*(\d+)", text):
        widths[match.group(1)] = int(match.group(2))
    current_width = 1
    for raw in text.splitlines():
        line = raw.strip()
        group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"')))
            if group.group(1) in ("pin", "bus"):
                current_width = 1
            continue
        if line.startswith("bus_type"):
            current_width = widths[line.split(":")[1].strip().rstrip(";").strip()]
        if line.startswith("cell_leakage_power"):
            leakage = float(line.split(":")[1].strip().rstrip(";"))
        values = re.match(r'values\s*\(\s*"([^"]*)"', line)
        if values and len(stack) >= 3 and stack[-2][0] == "internal_power" and stack[-1][0] in ("rise_power", "fall_power"):
            owner = next((name for kind, name in reversed(stack) if kind in ("pin", "bus")), None)
            energy = float(values.group(1).split(",")[0])
            entry = pins.setdefault(owner, {"width": current_width, "rise_power": [], "fall_power": []})
            entry[stack[-1][0]].append(energy)
        if line.startswith("}") and stack:
            stack.pop()
    if leakage is None or "clk" not in pins:
        lay_mod.fail(f"{path} gives no leakage or no clock pin power")
    energies = {}
    for pin, entry in pins.items():
        # conditions (when) that give one pin several tables must agree for a per-toggle figure
        values = set(entry["rise_power"] + entry["fall_power"])
        if len(values) != 1:
            lay_mod.fail(f"{path}: pin {pin} has several energies {sorted(values)}")
        energies[pin] = (entry["width"], values.pop())
    return energies, leakage


def read_use(path):
    """SRAM_USE lines of the bench run: {name: {key: value}} and the cycle count."""
    use = {}
    cycles = None
    passed = False
    with open(path) as log:
        for line in log:
            if line.strip() == "BENCH PASS":
                passed = True
            if not line.startswith("SRAM_USE "):
                continue
            words = line.split()[1:]
            if words[0] == "cycles":
                cycles = int(words[1])
                continue
            entry = use.setdefault(words[0], {})
            for key, value in zip(words[1::2], words[2::2]):
                entry[key] = int(value)
    if not passed or cycles is None or any(name not in use for name in SRAMS):
        lay_mod.fail(f"{path} is not a passing run with every SRAM_USE line")
    return use, cycles


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    platform, signoff, limits_path, use_path, out = sys.argv[1:]
    with open(f"{signoff}/report.json") as report_file:
        figures = json.load(report_file)["figures"]
    with open(limits_path, "rb") as limits_file:
        fixed_per_macro = tomllib.load(limits_file)["power"]["macro_mw"]
    activity = read_activity(f"{signoff}/activity/activity.tcl")
    power = {name: (cell, float(i), float(s), float(l)) for name, cell, i, s, l in read_tsv(
        f"{signoff}/power/instances.tsv", ["instance", "cell", "internal_w", "switching_w", "leakage_w"])}
    use, cycles = read_use(use_path)
    seconds = figures["workload_ns"] * 1e-9

    liberty = {}
    for master in ("fakeram_256x128", "fakeram_256x64"):
        kit = read_liberty_power(f"{platform}/lib/NLDM/{master}.lib")
        liberty[master] = kit
    for path in sorted(os.listdir(f"{signoff}/power")):
        if re.match(r"macro\d+\.lib$", path):
            with open(f"{signoff}/power/{path}") as lib:
                master = re.search(r"library\s*\((\w+)\)", lib.read()).group(1)
            if read_liberty_power(f"{signoff}/power/{path}") != liberty[master]:
                lay_mod.fail(f"power/{path} gives other energies than the kit's {master}.lib")

    energy_rows = []
    for master, (energies, leakage) in liberty.items():
        for pin, (width, energy) in sorted(energies.items()):
            energy_rows.append([master, pin, width, f"{energy:.3f}"])
        energy_rows.append([master, "leakage (uW)", "", f"{leakage:.1f}"])

    rows = []
    use_rows = []
    saving_rows = []
    totals = [0.0] * 9
    icg = [p for name, p in power.items() if p[0].startswith("ICG")]
    icg_mw = 1e3 * sum(i + s + l for _, i, s, l in icg) / len(icg)
    for name in SRAMS:
        macro = f"{name}.u_macro"
        cell, internal, switching, leakage = power[macro]
        energies, _ = liberty[cell]
        clock_rate, _ = activity[f"{macro}.clk"]
        clock_mw = energies["clk"][1] * clock_rate * 1e-9
        pins_mw = 0.0
        bus_mw = 0.0
        for pin, (width, energy) in energies.items():
            if pin == "clk":
                continue
            for bit in range(width):
                key = f"{macro}.{pin}[{bit}]" if width > 1 else f"{macro}.{pin}"
                if key not in activity:
                    lay_mod.fail(f"no activity for {key}")
                if width > 1:
                    bus_mw += energy * activity[key][0] * 1e-9
                else:
                    pins_mw += energy * activity[key][0] * 1e-9
        # Sign-off's figure holds the clock and the single-bit pins; the energies of the bus pins are left out.
        if abs(clock_mw + pins_mw - internal * 1e3) > 1e-4 * internal * 1e3:
            lay_mod.fail(f"{name}: the clock and single-bit pins give {clock_mw + pins_mw:.6f} mW, "
                         f"sign-off {internal * 1e3:.6f} mW")
        fixed = fixed_per_macro[cell]
        computed = 1e3 * (internal + switching + leakage)
        rows.append([name, cell, f"{clock_mw:.4f}", f"{pins_mw:.4f}", f"{bus_mw:.4f}", f"{1e3 * switching:.4f}",
                     f"{1e3 * leakage:.4f}", f"{computed:.3f}", f"{fixed:.1f}", f"{computed + fixed:.3f}"])
        for i, value in enumerate([clock_mw, pins_mw, bus_mw, 1e3 * switching, 1e3 * leakage, computed, fixed,
                                   computed + fixed]):
            totals[i] += value

        entry = use[name]
        ce_duty = activity[f"{macro}.ce_in"][1]
        unused = entry["reads"] - entry.get("used", entry["reads"])
        use_rows.append([name, entry["enabled"], f"{entry['enabled'] / cycles:.4f}", f"{ce_duty:.4f}",
                         entry["writes"], f"{entry['writes'] / max(entry['enabled'], 1):.2f}", entry["reads"],
                         entry.get("used", ""), unused if "used" in entry else ""])

        gated = clock_mw * (1.0 - ce_duty)
        per_cycle_pj = 2 * energies["clk"][1]
        unused_gated = unused * per_cycle_pj * 1e-9 / seconds
        unused_plain = unused * 2 * energies["ce_in"][1] * 1e-9 / seconds
        saving_rows.append([name, f"{gated:.3f}", f"{gated - icg_mw:.3f}", f"{1e3 * unused_gated:.2f}",
                            f"{1e3 * unused_plain:.4f}"])
        totals[8] += gated - icg_mw

    rows.append(["all", "", f"{totals[0]:.4f}", f"{totals[1]:.4f}", f"{totals[2]:.4f}", f"{totals[3]:.4f}",
                 f"{totals[4]:.4f}", f"{totals[5]:.3f}", f"{totals[6]:.1f}", f"{totals[7]:.3f}"])
    if abs(totals[7] - figures["macro_power_mw"]) > 1e-3:
        lay_mod.fail(f"the SRAMs sum to {totals[7]:.4f} mW, sign-off's macro_power_mw is {figures['macro_power_mw']:.4f}")

    text = lay_mod.table(["SRAM", "pin", "width", "pJ per transition"],
                         [[m, p, w, e] for m, p, w, e in energy_rows], "Liberty energies of the fakeram SRAMs")
    text += "\n" + lay_mod.table(
        ["SRAM", "cell", "clock pin", "ce and we", "bus pins", "switching", "leakage", "computed", "fixed",
         "sign-off"], rows,
        "SRAM power at TT on the workload (mW): internal power is the clock pin's and the ce and we pins'; "
        "the bus pins' Liberty energy is shown but not counted by sign-off")
    text += "\n" + lay_mod.table(
        ["SRAM", "enabled cycles", "duty (RTL)", "duty (sign-off)", "writes", "write share", "reads", "reads used",
         "reads unused"], use_rows, f"SRAM use on the workload ({cycles} cycles out of reset in the RTL run)")

    fates = ["forwarded", "dropped", "stale", "copied", "before", "after", "between", "untaken"]
    fate_rows = [[name] + [use[name][fate] for fate in fates] for name in SRAMS[:4]]
    text += "\n" + lay_mod.table(["SRAM"] + fates, fate_rows, "Sample RAM reads whose data no logic uses, by reason")
    checks = [[name, use[name]["taken_without_read"]] for name in SRAMS[4:]]
    text += "\n" + lay_mod.table(["SRAM", "data taken in a cycle after no read"], checks,
                                 "Alignment of the filter-state and lag RAM consumers (must be 0)")

    text += "\n" + lay_mod.table(
        ["SRAM", "gated clock", "less a clock gate", "unused reads, gated clock (uW)", "unused reads, enable only (uW)"],
        saving_rows + [["all", "", f"{totals[8]:.3f}", "", ""]],
        f"Savings in sign-off's computed SRAM power (mW unless marked); a clock gate costs {icg_mw * 1e3:.2f} uW, "
        "the mean of the block's own at TT")

    if any(use[name]["taken_without_read"] for name in SRAMS[4:]):
        lay_mod.fail("a filter-state or lag RAM consumer took data in a cycle after no read")
    with open(f"{out}/sram.rst", "w") as rst:
        rst.write(text)
    print(text)


if __name__ == "__main__":
    main()
