#!/usr/bin/env python3
"""Compare the port groups' slack of the timing models with the flat routed block's.

Usage: compare_views.py --kinder PS --setup-pessimism PS --hold-pessimism PS FLAT_SS MODEL_SS FLAT_FF MODEL_FF

Each file is a result of scripts/port_timing.tcl. Setup is compared at the first pair's corner and
hold at the second's. The check fails if a figure is missing on one side, if the model's slack is
more than --kinder above the flat block's, if it is more than --setup-pessimism (setup) or
--hold-pessimism (hold) below it, or if a file does not come from the source and corner that its
place names. Tables in reStructuredText go to the output.
"""

import sys

# The model keeps the clock tree as arcs of its own, which set_max_delay -ignore_clock_latency does
# not take off, so the reset pins' bound reads the insertion delay too kindly on the model.
NOT_COMPARED = {("reset", "in", "setup"): "bound set with -ignore_clock_latency; the model's clock "
                                           "tree path stays in its capture time"}


def read(path, source, tag):
    ports = {}
    arrivals = {}
    srams = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["#", source, tag]:
        raise SystemExit(f"compare_views: {path} is not the {source} run at {tag}")
    for fields in lines[1:]:
        if fields[0] == "port" and len(fields) in (5, 6):
            group, side, check, slack = fields[1:5]
            ports[(group, side, check)] = None if slack == "none" else (float(slack), fields[5])
        elif fields[0] == "sram" and len(fields) == 5:
            srams[tuple(fields[1:4])] = None if fields[4] == "none" else float(fields[4])
        elif fields[0] == "arrival" and len(fields) == 7:
            arrivals[(fields[1], fields[2])] = (int(fields[3]), *map(float, fields[4:]))
        else:
            raise SystemExit(f"compare_views: {path}: unparsed line: {' '.join(fields)}")
    if not ports:
        raise SystemExit(f"compare_views: {path} has no port figures")
    return ports, arrivals, srams


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def figure(value):
    return "none" if value is None else f"{value[0]:.1f}"


def limits(argv):
    """The three limits in ps and the four files."""
    names = {"--kinder": "kinder", "--setup-pessimism": "setup", "--hold-pessimism": "hold"}
    found = {}
    while argv[:1] and argv[0] in names:
        if len(argv) < 2:
            raise SystemExit(__doc__)
        found[names[argv[0]]] = float(argv[1])
        argv = argv[2:]
    if set(found) != set(names.values()) or len(argv) != 4:
        raise SystemExit(__doc__)
    return found, argv


def main(argv):
    limit, argv = limits(argv)
    flat_ss, arrivals_ss, srams_ss = read(argv[0], "flat", "SS")
    model_ss = read(argv[1], "model", "SS")[0]
    flat_ff, arrivals_ff, srams_ff = read(argv[2], "flat", "FF")
    model_ff = read(argv[3], "model", "FF")[0]

    failures = []
    notes = []
    rows = []
    keys = [key for key in flat_ss if key[2] == "setup"] + [key for key in flat_ff if key[2] == "hold"]
    for key in keys:
        flat, model = (flat_ss, model_ss) if key[2] == "setup" else (flat_ff, model_ff)
        label = " ".join(key)
        if key not in model:
            failures.append(f"{label}: no model figure")
            continue
        left, right = flat[key], model[key]
        if (left is None) != (right is None):
            failures.append(f"{label}: {figure(left)} flat, {figure(right)} on the model")
        difference = ""
        if left is not None and right is not None:
            difference = f"{right[0] - left[0]:+.1f}"
            if key in NOT_COMPARED:
                notes.append(f"{label}: not compared, {NOT_COMPARED[key]}")
                difference += " (not compared)"
            elif right[0] - left[0] > limit["kinder"]:
                failures.append(f"{label}: model {right[0]:.1f} ps, {right[0] - left[0]:.1f} ps kinder than "
                                f"flat {left[0]:.1f} ps (limit {limit['kinder']:g} ps)")
            elif left[0] - right[0] > limit[key[2]]:
                failures.append(f"{label}: model {right[0]:.1f} ps, {left[0] - right[0]:.1f} ps more pessimistic "
                                f"than flat {left[0]:.1f} ps (limit {limit[key[2]]:g} ps)")
        rows.append([f"``{key[0]}``", key[1], key[2], figure(left), figure(right), difference])
    missing = [" ".join(key) for key in list(model_ss) + list(model_ff)
               if key not in flat_ss and key not in flat_ff]
    failures += [f"{label}: no flat figure" for label in missing]

    print(table(["Ports", "Side", "Check", "Flat (ps)", "Model (ps)", "Model - flat (ps)"], rows))
    if arrivals_ss or arrivals_ff:
        arrival_rows = []
        for clock, kind in sorted(set(arrivals_ss) | set(arrivals_ff)):
            cells = [f"``{clock}``", kind]
            for arrivals in (arrivals_ss, arrivals_ff):
                found = arrivals.get((clock, kind))
                cells += ["none"] * 3 if found is None else [f"{value:.1f}" for value in found[1:]]
            cells.insert(2, str((arrivals_ss.get((clock, kind)) or arrivals_ff.get((clock, kind)))[0]))
            arrival_rows.append(cells)
        print()
        print(table(["Clock", "Sinks", "Pins", "SS min", "SS mean", "SS max", "FF min", "FF mean", "FF max"],
                    arrival_rows))
    if not srams_ss or not srams_ff:
        failures.append("no figures of port paths through the SRAMs")
    through = [(key, slack, tag) for tag, srams in (("SS", srams_ss), ("FF", srams_ff))
               for key, slack in sorted(srams.items()) if slack is not None]
    for key, slack, tag in through:
        notes.append(f"{' '.join(key)}: paths through an SRAM, worst {slack:.1f} ps at {tag}, rest on its "
                     "typical-only view (estimate)")
    if srams_ss and srams_ff and not through:
        notes.append("no port path starts or ends at an SRAM")
    for note in notes:
        print(f"\nnote: {note}")
    if failures:
        print("\ncompare_views: FAIL, " + "; ".join(failures))
        return 1
    print(f"\ncompare_views: passed, no compared figure more than {limit['kinder']:g} ps kinder than the flat "
          f"block, nor more than {limit['setup']:g} ps (setup) or {limit['hold']:g} ps (hold) more pessimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
