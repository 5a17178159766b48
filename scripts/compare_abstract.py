#!/usr/bin/env python3
"""Compare a LEF abstract's outline and pins with a record of a released abstract.

Usage:
  compare_abstract.py RECORD LEF
  compare_abstract.py --record LEF RECORD DESCRIPTION

The first form fails, with one FAIL line each, on a changed SIZE or ORIGIN, a pin missing from the
LEF or added to it, a pin whose direction, use, layers or rectangles differ, and pins that stand in
another order. A pin whose rectangles all moved by the same amount is reported with that amount.
The second form writes the record of LEF, headed by DESCRIPTION. Coordinates are kept in whole
nanometres, the LEF's database unit.
"""

import re
import sys
from collections import Counter


class AbstractError(Exception):
    pass


def nanometres(text):
    return round(float(text) * 1000)


def microns(value):
    return f"{value / 1000:.3f}"


def read_lef(path):
    """(outline, pins) of the one MACRO in path. pins maps each name, in file order, to
    (direction, use, rects) with rects a list of (layer, x1, y1, x2, y2) in nm."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = [line for line in lines if re.match(r"\s*DATABASE\s+MICRONS\s+1000\s*;", line)]
    if not units:
        raise AbstractError(f"{path}: no 'DATABASE MICRONS 1000'")
    macros = [index for index, line in enumerate(lines) if re.match(r"MACRO\s+\S+", line)]
    if len(macros) != 1:
        raise AbstractError(f"{path}: {len(macros)} macros, expected one")
    outline = {"origin": (0, 0)}
    pins = {}
    index = macros[0] + 1
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        if not words:
            index += 1
            continue
        if words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise AbstractError(f"{path}:{index + 1}: unparsed SIZE")
            outline["size"] = (nanometres(words[1]), nanometres(words[3]))
        elif words[0] == "ORIGIN":
            outline["origin"] = (nanometres(words[1]), nanometres(words[2]))
        elif words[0] == "PIN":
            name = words[1]
            if name in pins:
                raise AbstractError(f"{path}:{index + 1}: pin {name} twice")
            index, pins[name] = read_pin(path, lines, index + 1, name)
        elif words[0] == "OBS":
            while index < len(lines) and lines[index].split() != ["END"]:
                index += 1
        elif words[0] == "END" and len(words) > 1:
            break
        index += 1
    if "size" not in outline:
        raise AbstractError(f"{path}: no SIZE")
    if not pins:
        raise AbstractError(f"{path}: no PIN")
    return outline, pins


def read_pin(path, lines, index, name):
    direction = use = None
    layer = None
    rects = []
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        where = f"{path}:{index + 1}"
        if not words:
            pass
        elif words[:2] == ["END", name]:
            if direction is None or not rects:
                raise AbstractError(f"{where}: pin {name} has no direction or no shapes")
            return index, (direction, use or "SIGNAL", rects)
        elif words[0] == "DIRECTION":
            direction = words[1]
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if layer is None or len(values) != 4:
                raise AbstractError(f"{where}: unparsed RECT in pin {name}")
            rects.append((layer, *map(nanometres, values)))
        elif words[0] in ("PORT", "END", "SHAPE", "CLASS"):
            pass
        else:
            raise AbstractError(f"{where}: unparsed line in pin {name}: {lines[index].strip()}")
        index += 1
    raise AbstractError(f"{path}: pin {name} has no END")


def write_record(lef, record, description):
    outline, pins = read_lef(lef)
    lines = [f"# {line}" if line else "#" for line in description.splitlines()]
    lines += ["# Written by scripts/compare_abstract.py --record; `make abstract-check` compares the",
              "# abstract of `make views` with it. Lengths in um.",
              "size {} {}".format(*map(microns, outline["size"])),
              "origin {} {}".format(*map(microns, outline["origin"]))]
    for name, (direction, use, rects) in pins.items():
        lines.append(f"pin {name} {direction} {use}")
        lines += [f"rect {layer} {' '.join(map(microns, box))}" for layer, *box in rects]
    with open(record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"compare_abstract: recorded {len(pins)} pins of {lef} in {record}")


def read_record(path):
    outline = {}
    pins = {}
    name = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("size", "origin") and len(words) == 3:
                outline[words[0]] = (nanometres(words[1]), nanometres(words[2]))
            elif words[0] == "pin" and len(words) == 4:
                name = words[1]
                pins[name] = (words[2], words[3], [])
            elif words[0] == "rect" and len(words) == 6 and name is not None:
                pins[name][2].append((words[1], *map(nanometres, words[2:])))
            else:
                raise AbstractError(f"{path}:{number}: unparsed line: {line.strip()}")
    if set(outline) != {"size", "origin"} or not pins:
        raise AbstractError(f"{path}: no size, origin or pins")
    return outline, pins


def shift(old, new):
    """The one (dx, dy) that takes every old rectangle onto a new one, or None."""
    if len(old) != len(new) or sorted(rect[0] for rect in old) != sorted(rect[0] for rect in new):
        return None
    first = sorted(old)[0]
    for candidate in new:
        if candidate[0] != first[0]:
            continue
        dx, dy = candidate[1] - first[1], candidate[2] - first[2]
        moved = Counter((layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy) for layer, x1, y1, x2, y2 in old)
        if moved == Counter(new):
            return dx, dy
    return None


def compare_pin(name, recorded, found):
    problems = []
    for field, old, new in (("direction", recorded[0], found[0]), ("use", recorded[1], found[1])):
        if old != new:
            problems.append(f"pin {name}: {field} {new}, recorded {old}")
    old, new = Counter(recorded[2]), Counter(found[2])
    if old == new:
        return problems
    layers_old = sorted(set(rect[0] for rect in recorded[2]))
    layers_new = sorted(set(rect[0] for rect in found[2]))
    moved = shift(recorded[2], found[2])
    if moved:
        problems.append(f"pin {name}: moved by ({moved[0] / 1000:+.3f}, {moved[1] / 1000:+.3f}) um")
    elif layers_old != layers_new:
        problems.append(f"pin {name}: on {' '.join(layers_new)}, recorded on {' '.join(layers_old)}")
    else:
        lost, gained = list((old - new).elements()), list((new - old).elements())
        detail = []
        if lost:
            detail.append(f"{len(lost)} recorded rectangles missing, first {lost[0][0]} "
                          + " ".join(map(microns, lost[0][1:])))
        if gained:
            detail.append(f"{len(gained)} new rectangles, first {gained[0][0]} "
                          + " ".join(map(microns, gained[0][1:])))
        problems.append(f"pin {name}: shapes changed, " + "; ".join(detail))
    return problems


def compare(record, lef):
    recorded_outline, recorded = read_record(record)
    outline, pins = read_lef(lef)
    problems = []
    for field in ("size", "origin"):
        if outline[field] != recorded_outline[field]:
            problems.append("outline: {} {} {}, recorded {} {}".format(
                field, *map(microns, outline[field]), *map(microns, recorded_outline[field])))
    problems += [f"pin {name}: missing, recorded as {recorded[name][0]} on {recorded[name][2][0][0]}"
                 for name in recorded if name not in pins]
    problems += [f"pin {name}: added, {pins[name][0]} on {pins[name][2][0][0]}"
                 for name in pins if name not in recorded]
    for name in recorded:
        if name in pins:
            problems += compare_pin(name, recorded[name], pins[name])
    order_old = [name for name in recorded if name in pins]
    order_new = [name for name in pins if name in recorded]
    for position, (old, new) in enumerate(zip(order_old, order_new)):
        if old != new:
            problems.append(f"pin order: {new} stands at place {position + 1}, recorded with {old} there")
            break
    return len(pins), problems


def main(argv):
    try:
        if argv[:1] == ["--record"] and len(argv) == 4:
            write_record(*argv[1:])
            return 0
        if len(argv) != 2:
            raise SystemExit(__doc__)
        count, problems = compare(*argv)
    except (AbstractError, OSError, ValueError) as error:
        print(f"compare_abstract: FAIL, {error}")
        return 1
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        count = len(problems)
        print(f"compare_abstract: FAIL, {argv[1]} differs from {argv[0]} in {count} place{'s' if count > 1 else ''}")
        return 1
    print(f"compare_abstract: passed, {argv[1]} has the outline and the {count} pins of {argv[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
