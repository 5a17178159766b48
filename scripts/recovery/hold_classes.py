#!/usr/bin/env python3
"""Hold buffers of a routed layout by the endpoints they protect and by the stage that put them in.

usage: hold_classes.py FLOW_DIR PLATFORM_DIR OUT_DIR
"""

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout as lay_mod  # noqa: E402

CLASSES = ["scan input", "SRAM pin", "register data", "output port", "mixed"]
FILE_TAGS = {"scan input": "scan", "SRAM pin": "sram", "register data": "data", "output port": "port",
             "mixed": "mixed"}
HOLD_STAGES = ["7_clock_tree", "8_route", "9_eco"]
CONE_LIMIT = 500


def endpoints(layout, net):
    """Endpoint pins reached from a net, through buffers, inverters and, past those, logic.

    Returns ({(kind, instance, pin)}, through_logic)."""
    found = set()
    through_logic = False
    seen = set()
    nets = [(net, False)]
    while nets:
        net, via_logic = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > CONE_LIMIT:
            lay_mod.fail(f"the fan-out of {net} passes {CONE_LIMIT} nets")
        for inst, pin in layout.nets[net][1]:
            if inst == "PIN":
                found.add(("output port", inst, pin))
                continue
            master = layout.cells[inst]
            if lay_mod.is_register(master):
                found.add(("scan input" if pin == "SI" else "register data", inst, pin))
            elif lay_mod.is_sram(master):
                found.add(("SRAM pin", inst, pin))
            elif lay_mod.is_clock_gate(master):
                found.add(("register data", inst, pin))
            else:
                logic = not (lay_mod.is_buffer(master) or lay_mod.is_inverter(master))
                through_logic |= logic
                nets += [(layout.net_of[(inst, out)], via_logic or logic) for out in layout.outputs(inst)]
    return found, through_logic


def first_stages(flow, names, stages):
    """{name: first stage whose DEF holds it}, and {stage: {name: master}}."""
    masters = {}
    first = {}
    for stage in stages:
        masters[stage] = lay_mod.read_components(f"{flow}/{stage}.def")
        for name in names:
            if name not in first and name in masters[stage]:
                first[name] = stage
    return first, masters


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    flow, platform, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    layout = lay_mod.Layout(f"{flow}/final/bdm.def", lay_mod.platform_lefs(platform))

    holds = sorted(name for name in layout.cells if lay_mod.HOLD.match(name))
    if not holds:
        lay_mod.fail("the layout has no hold buffers")
    first, masters = first_stages(flow, holds, HOLD_STAGES)
    missing = [name for name in holds if name not in first]
    if missing:
        lay_mod.fail(f"{len(missing)} hold buffers are in none of the stage DEFs, such as {missing[:3]}")

    rows = []
    class_pins = collections.defaultdict(set)
    class_buffers = collections.defaultdict(list)
    pairs = []
    for name in holds:
        reached, through_logic = endpoints(layout, layout.net_of[(name, "Y")])
        pairs += [(name, f"{inst}/{pin}") for _, inst, pin in sorted(reached)]
        kinds = sorted({kind for kind, _, _ in reached})
        if not kinds:
            lay_mod.fail(f"{name} reaches no endpoint")
        kind = kinds[0] if len(kinds) == 1 else "mixed"
        pins = sorted({pin.split("[")[0] for _, _, pin in reached})
        rows.append((name, layout.cells[name], layout.area(name), first[name], kind, "+".join(kinds),
                     ",".join(pins), len(reached), int(through_logic)))
        class_buffers[kind].append(name)
        for _, inst, pin in reached:
            class_pins[kind].add(f"{inst}/{pin}")

    with open(f"{out}/hold_buffers.tsv", "w") as tsv:
        tsv.write("buffer\tcell\tarea_um2\tstage\tclass\tendpoint_kinds\tendpoint_pins\tendpoints\tthrough_logic\n")
        for row in rows:
            tsv.write("\t".join(str(cell) for cell in row) + "\n")
    with open(f"{out}/hold_endpoints.tsv", "w") as tsv:
        tsv.write("buffer\tendpoint\n")
        tsv.write("".join(f"{buffer}\t{pin}\n" for buffer, pin in pairs))
    for kind in CLASSES:
        tag = FILE_TAGS[kind]
        with open(f"{out}/hold_{tag}.buffers", "w") as listing:
            listing.write("".join(f"{name}\n" for name in class_buffers[kind]))
        with open(f"{out}/hold_{tag}.endpoints", "w") as listing:
            listing.write("".join(f"{pin}\n" for pin in sorted(class_pins[kind])))

    # tables
    total_area = sum(row[2] for row in rows)
    by_class = []
    for kind in CLASSES:
        chosen = [row for row in rows if row[4] == kind]
        area = sum(row[2] for row in chosen)
        pins = collections.Counter(p for row in chosen for p in row[6].split(","))
        detail = ", ".join(f"{p} {n}" for p, n in pins.most_common()) if chosen else ""
        if kind == "mixed":
            detail = ", ".join(f"{k} {n}" for k, n in collections.Counter(row[5] for row in chosen).most_common())
        by_class.append([kind, len(chosen), f"{area:.1f}", f"{100.0 * len(chosen) / len(rows):.1f}%",
                         len(class_pins[kind]), sum(row[8] for row in chosen), detail])
    by_class.append(["all", len(rows), f"{total_area:.1f}", "100.0%", len(set().union(*class_pins.values())),
                     sum(row[8] for row in rows), ""])
    text = lay_mod.table(["endpoint class", "buffers", "area_um2", "share", "endpoints", "through logic",
                          "endpoint pins (buffers)"], by_class)

    stage_rows = []
    for stage in HOLD_STAGES:
        chosen = [row for row in rows if row[3] == stage]
        counts = collections.Counter(row[4] for row in chosen)
        stage_rows.append([stage, len(chosen), f"{sum(row[2] for row in chosen):.1f}"]
                          + [counts.get(kind, 0) for kind in CLASSES])
    stage_rows.append(["all", len(rows), f"{total_area:.1f}"]
                      + [len(class_buffers[kind]) for kind in CLASSES])
    text += "\n" + lay_mod.table(["first in", "buffers", "area_um2"] + CLASSES, stage_rows)

    # hold buffers that a later stage took out or gave another cell
    changes = []
    for before, after in zip(HOLD_STAGES, HOLD_STAGES[1:] + ["final"]):
        later = masters.get(after) or {name: layout.cells[name] for name in layout.cells}
        held = [name for name, master in masters[before].items() if lay_mod.HOLD.match(name)]
        gone = sum(1 for name in held if name not in later)
        resized = sum(1 for name in held if name in later and later[name] != masters[before][name])
        changes.append([f"{before} to {after}", len(held), gone, resized])
    text += "\n" + lay_mod.table(["stages", "hold buffers before", "taken out", "cell changed"], changes)

    cells = collections.Counter(row[1] for row in rows)
    text += "\n" + lay_mod.table(["cell", "hold buffers"], [[c, n] for c, n in cells.most_common()])

    with open(f"{out}/hold_classes.rst", "w") as rst:
        rst.write(text)
    print(text)


if __name__ == "__main__":
    main()
