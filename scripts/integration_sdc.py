#!/usr/bin/env python3
"""Flatten a mode's SDC for the hand-off views.

Usage:
  integration_sdc.py model MODE_SDC OUT
  integration_sdc.py integration MODE_SDC OUT ARRIVALS...

'model' keeps the flow's SDC whole and drops only set_driving_cell, for the sessions that write the
Liberty models. 'integration' writes the SDC that the chip reads with those models. It drops the
sign-off's budget procedures, which need the block's registers, and the derates, with which the
models were written. Its port budgets count from a virtual clock for each clock, which arrives with
the register that the flow's budgets count from. Each ARRIVALS file is a corner's, named
arrival_TAG.txt, with lines 'CLOCK EARLY LATE' in ps.
"""

import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(.*)$")
BUDGET_PROCEDURES = "/opt/signoff/sdc.tcl"
MEAN_ARRIVAL = re.compile(r"\{\*\}\[at_mean_arrival\s+(\w+)\]")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def source_path(argument, here):
    """The file of a source line, or None for the sign-off's budget procedures."""
    argument = argument.strip()
    if argument == BUDGET_PROCEDURES:
        return None
    joined = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", argument)
    if joined:
        return os.path.join(here, joined.group(1))
    if re.fullmatch(r"[\w./-]+", argument):
        return argument
    raise SystemExit(f"integration_sdc: can't follow 'source {argument}'")


def flatten(path, keep_procedures):
    """Lines of the SDC at path with every project file it sources put in place."""
    lines = []
    here = os.path.dirname(path)
    with open(path) as handle:
        text = handle.read().splitlines()
    for line in text:
        found = SOURCE.match(line)
        if not found:
            lines.append(line)
            continue
        inner = source_path(found.group(1), here)
        if inner is None:
            if keep_procedures:
                lines.append(line)
            continue
        body = flatten(inner, keep_procedures)
        # A sourced file's title line, standing alone, is dropped; its groups stand on their own.
        if len(body) > 1 and body[0].startswith("#") and not body[1].strip():
            body = body[2:]
        lines.extend(body)
    return lines


def groups(lines):
    """Paragraphs split at blank lines."""
    found = [[]]
    for line in lines:
        if line.strip():
            found[-1].append(line)
        elif found[-1]:
            found.append([])
    return [group for group in found if group]


def drop_commands(paragraphs, pattern):
    """Remove commands matching pattern, and any paragraph left with comments only."""
    kept = []
    for group in paragraphs:
        had_command = any(not line.lstrip().startswith("#") for line in group)
        rest = [line for line in group if not re.match(pattern, line.lstrip())]
        if had_command and all(line.lstrip().startswith("#") for line in rest):
            continue
        kept.append(rest)
    return kept


def read_arrivals(paths):
    arrivals = {}
    for path in paths:
        tag = re.fullmatch(r"arrival_(\w+)\.txt", os.path.basename(path))
        if not tag or tag.group(1) not in CORNERS:
            raise SystemExit(f"integration_sdc: {path} is not named arrival_SS/TT/FF.txt")
        clocks = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"integration_sdc: {path}:{number}: expected 'CLOCK EARLY LATE'")
                clocks[fields[0]] = (float(fields[1]), float(fields[2]))
        arrivals[CORNERS[tag.group(1)]] = clocks
    missing = [corner for corner in CORNERS.values() if corner not in arrivals]
    if missing:
        raise SystemExit(f"integration_sdc: no arrivals for {' '.join(missing)}")
    return arrivals


def virtual_clocks(clocks, arrivals):
    table = [
        "    %s {%s}" % (corner, " ".join("%s {%.1f %.1f}" % (clock, *arrivals[corner][clock]) for clock in clocks))
        for corner in CORNERS.values()]
    lines = [
        "# clocks of the neighbours' registers",
        "# The port budgets count from the clock arrival at the block's registers, where the spine also",
        "# clocks the neighbours' registers. Each virtual clock carries as source latency the early and",
        "# late arrival (ps) at the register nearest the mean, at each corner of the final layout. Set",
        "# bdm_corner to typical or fast before reading this file to time those corners.",
        "set register_arrival {", *table, "}",
        "if {![info exists bdm_corner]} { set bdm_corner slow }",
    ]
    for clock, period in clocks.items():
        lines += [
            f"create_clock -name {clock}_registers -period {period}",
            f"lassign [dict get $register_arrival $bdm_corner {clock}] early late",
            f"set_clock_latency -source -early $early [get_clocks {clock}_registers]",
            f"set_clock_latency -source -late $late [get_clocks {clock}_registers]",
        ]
    lines += [
        "",
        "# The models carry the block's clock tree in their arcs, which hold only on a propagated clock.",
        "# On an ideal clock the timer puts the edge at the registers, and the arrival above would count",
        "# twice.",
        f"set_propagated_clock [get_clocks {{{' '.join(clocks)}}}]",
    ]
    return lines


def integration(paragraphs, arrivals, source):
    paragraphs = drop_commands(paragraphs, r"set_timing_derate\b")
    clocks = {}
    for group in paragraphs:
        for line in group:
            found = re.match(r"create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)", line)
            if found:
                clocks[found.group(1)] = found.group(2)
    if not clocks:
        raise SystemExit(f"integration_sdc: {source} creates no clock")
    for corner, found in arrivals.items():
        missing = [clock for clock in clocks if clock not in found]
        if missing:
            raise SystemExit(f"integration_sdc: no {corner} arrival for {' '.join(missing)}")
    result = []
    for group in paragraphs:
        text = [MEAN_ARRIVAL.sub(lambda match: f"-clock {match.group(1)}_registers", line) for line in group]
        result.append(text)
        if any(line.startswith("create_clock") for line in group):
            result.append(virtual_clocks(clocks, arrivals))
    leftover = [line for group in result for line in group if "at_mean_arrival" in line]
    if leftover:
        raise SystemExit(f"integration_sdc: budget not converted: {leftover[0]}")
    return result


def main(argv):
    if len(argv) < 3 or argv[0] not in ("model", "integration"):
        raise SystemExit(__doc__)
    kind, source, out = argv[0], argv[1], argv[2]
    lines = flatten(source, keep_procedures=kind == "model")
    title = lines.pop(0) if lines and lines[0].startswith("#") else "# Sandfly-BDM"
    paragraphs = drop_commands(groups(lines), r"set_driving_cell\b" if kind == "model" else r"$^")
    if kind == "model":
        header = [f"{title}, for the timing models (no port drivers).",
                  f"# Generated by scripts/integration_sdc.py from {source}."]
    else:
        paragraphs = integration(paragraphs, read_arrivals(argv[3:]), source)
        header = [f"{title}, for timing the block by its models at the chip.",
                  f"# Generated by scripts/integration_sdc.py from {source} and the final layout's",
                  "# clock arrivals."]
    with open(out, "w") as handle:
        handle.write("\n".join(header) + "\n")
        for group in paragraphs:
            handle.write("\n" + "\n".join(group) + "\n")


if __name__ == "__main__":
    main(sys.argv[1:])
