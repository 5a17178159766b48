#!/usr/bin/env python3
"""Apply the SDC's on-chip variation derates to the clock-to-output arcs of a timing model.

Usage: derate_model.py SDC MODEL_IN MODEL_OUT

The timer writes a model's input checks with the derates of the SDC it reads, but its clock-to-output
arcs without them. Such an arc is the delay from the clock pin through the tree and the launching
register to the port, which the flat block and sign-off time with the derates. Every delay on it is
a cell or net delay, so the late groups (no sdf_cond) are scaled by the SDC's design-wide late
derate and the early groups (sdf_cond) by its early derate. The script fails if the SDC's cell and
net derates differ, since the arc then has no single factor. Derates on some cells only (the SRAMs')
are not applied, so a port path through such a cell would read too kindly. Checks, clock tree paths
and transitions stay as written. The output says in its header what was scaled and by how much.
"""

import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+(.*)$")


def read_derates(path):
    """The design-wide early and late factors of the SDC at path."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = DERATE.match(line.split("#", 1)[0])
            if not match:
                continue
            words = match.group(1).split()
            options = [word for word in words if word.startswith("-")]
            values = [word for word in words if not word.startswith("-")]
            if len(values) > 1 or any(word.startswith("[") for word in values):
                continue
            side = "early" if "-early" in options else "late" if "-late" in options else None
            kinds = [kind for kind in ("-cell_delay", "-net_delay") if kind in options] or ["-cell_delay", "-net_delay"]
            others = set(options) - {"-early", "-late", "-cell_delay", "-net_delay"}
            if side is None or others or len(values) != 1:
                raise SystemExit(f"derate_model: {path}:{number}: unhandled derate: {line.strip()}")
            for kind in kinds:
                found[(side, kind)] = float(values[0])
    factors = {}
    for side in ("early", "late"):
        cell, net = found.get((side, "-cell_delay")), found.get((side, "-net_delay"))
        if cell is None or net is None:
            raise SystemExit(f"derate_model: {path} has no design-wide {side} cell and net derate")
        if cell != net:
            raise SystemExit(f"derate_model: {path}: {side} cell derate {cell} and net derate {net} differ")
        factors[side] = cell
    return factors


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def scale_values(lines, factor):
    """The lines of one table with every number in its values() scaled."""
    text = "".join(lines)
    start = text.index("values(")
    end = text.index(");", start)
    body = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda match: number(float(match.group()) * factor),
                  text[start + len("values("):end])
    return [text[:start + len("values(")] + body + text[end:]]


def derate_timing(lines, factors, counts):
    """A timing() group's lines, its delay tables scaled if it is a clock-to-output arc."""
    text = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
    if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
        return lines
    side = "early" if re.search(r"\bsdf_cond\s*:", text) else "late"
    counts[side] += 1
    result = []
    table = None
    for line in lines:
        if table is None and re.match(r"\s*cell_(rise|fall)\s*\(", line):
            table = [line]
            continue
        if table is not None:
            table.append(line)
            if line.strip() == "}":
                head, *rest = table
                if not any("values(" in item for item in rest):
                    raise SystemExit(f"derate_model: a delay table without values: {head.strip()}")
                result += [head] + scale_values(rest[:-1], factors[side]) + [rest[-1]]
                table = None
            continue
        result.append(line)
    if table is not None:
        raise SystemExit("derate_model: a delay table is not closed")
    return result


def main(argv):
    if len(argv) != 3:
        raise SystemExit(__doc__)
    sdc, model_in, model_out = argv
    factors = read_derates(sdc)
    with open(model_in) as handle:
        lines = handle.readlines()
    if any("derate_model.py" in line for line in lines):
        raise SystemExit(f"derate_model: {model_in} is already derated")

    counts = {"early": 0, "late": 0}
    output = []
    timing = None
    depth = 0
    library_line = None
    for line in lines:
        opens, closes = line.count("{"), line.count("}")
        if timing is not None:
            timing.append(line)
            depth += opens - closes
            if depth == 0:
                output += derate_timing(timing, factors, counts)
                timing = None
            continue
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            timing, depth = [line], opens - closes
            continue
        if library_line is None and re.match(r"\s*library\s*\(", line):
            library_line = len(output)
        output.append(line)
    if timing is not None:
        raise SystemExit(f"derate_model: {model_in}: a timing group is not closed")
    if library_line is None:
        raise SystemExit(f"derate_model: {model_in} has no library group")
    if not counts["late"] or not counts["early"]:
        raise SystemExit(f"derate_model: {model_in}: {counts['late']} late and {counts['early']} early "
                         "clock-to-output groups, expected both")

    note = (f"  /* Clock-to-output arcs derated by scripts/derate_model.py from {sdc}: the {counts['late']} "
            f"late groups scaled by {factors['late']}, the {counts['early']} early groups (sdf_cond) by "
            f"{factors['early']}. Checks, clock tree paths and transitions are as written. */\n")
    output.insert(library_line + 1, note)
    with open(model_out, "w") as handle:
        handle.writelines(output)
    print(f"derate_model: {model_out}: {counts['late']} late arcs x {factors['late']}, "
          f"{counts['early']} early arcs x {factors['early']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
