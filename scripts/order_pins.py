#!/usr/bin/env python3
"""Put the pins of the LEF abstract and the Liberty models in the block's pin order.

Usage: order_pins.py TABLE.rst VIEW...

The order is the list-table under the heading "Pin order" of TABLE.rst, with the columns Pin, Edge,
Layer and Offset (um), one row per pin bit, edges west, north, east and south. Each VIEW (.lef or
.lib) is rewritten in place. The script fails, and leaves the view as it was, if a pin of the view
is not in the table or a pin of the table is not in the view. Supply pins that the table leaves out
follow the signal pins of the LEF, and those it lists stand in the LEF alone, since Liberty keeps
them apart.
"""

import re
import sys

EDGES = ["west", "north", "east", "south"]
HEADER = ["Pin", "Edge", "Layer", "Offset (um)"]


class OrderError(Exception):
    pass


# pin table

def section_lines(text, title):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() == title and underline and len(set(underline.strip())) == 1 \
                and underline.strip()[0] in "=-~^\"'`#*+" and len(underline.strip()) >= len(title):
            mark = underline.strip()[0]
            body = []
            for later in range(index + 2, len(lines)):
                following = lines[later + 1] if later + 1 < len(lines) else ""
                if following.strip() and set(following.strip()) == {mark} and lines[later].strip() \
                        and len(following.strip()) >= len(lines[later].strip()):
                    break
                body.append(lines[later])
            return body
    raise OrderError(f"no section '{title}'")


def list_table(lines):
    """Rows of the first list-table in lines, each a list of cell texts."""
    start = next((index for index, line in enumerate(lines) if line.strip().startswith(".. list-table::")), None)
    if start is None:
        raise OrderError("the section has no list-table")
    rows = []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if not stripped or stripped.startswith(":"):
            continue
        if not line.startswith(" "):
            break
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif rows:
            rows[-1][-1] += " " + stripped
        else:
            raise OrderError(f"unparsed line in the table: {stripped}")
    return rows


def literal(cell):
    return cell.strip().strip("`").strip()


def pin_order(path):
    with open(path) as handle:
        rows = list_table(section_lines(handle.read(), "Pin order"))
    if not rows or [literal(cell) for cell in rows[0]] != HEADER:
        raise OrderError(f"the table's header is not {', '.join(HEADER)}")
    order = []
    seen = set()
    last_edge = 0
    offsets = {}
    for row in rows[1:]:
        if len(row) != len(HEADER):
            raise OrderError(f"row {row} has {len(row)} cells")
        pin, edge, _layer, offset = (literal(cell) for cell in row)
        edge = edge.lower()
        if edge not in EDGES:
            raise OrderError(f"{pin}: edge '{edge}' is none of {', '.join(EDGES)}")
        if EDGES.index(edge) < last_edge:
            raise OrderError(f"{pin}: the {edge} edge comes after the {EDGES[last_edge]} edge")
        last_edge = EDGES.index(edge)
        try:
            offsets.setdefault(edge, []).append(float(offset))
        except ValueError:
            raise OrderError(f"{pin}: offset '{offset}' is not a number") from None
        if pin in seen:
            raise OrderError(f"{pin} is listed twice")
        seen.add(pin)
        order.append(pin)
    for edge, values in offsets.items():
        rising = all(a < b for a, b in zip(values, values[1:]))
        falling = all(a > b for a, b in zip(values, values[1:]))
        if not (rising or falling):
            raise OrderError(f"the {edge} edge's rows are not in order along it")
    return order


def check_sets(view, pins, order, exempt=()):
    missing_in_table = [pin for pin in pins if pin not in order and pin not in exempt]
    missing_in_view = [pin for pin in order if pin not in pins]
    problems = []
    if missing_in_table:
        problems.append(f"{len(missing_in_table)} pins of the view not in the table: "
                        f"{' '.join(missing_in_table[:8])}")
    if missing_in_view:
        problems.append(f"{len(missing_in_view)} pins of the table not in the view: "
                        f"{' '.join(missing_in_view[:8])}")
    if problems:
        raise OrderError(f"{view}: " + "; ".join(problems))


# LEF

def order_lef(text, order, view):
    lines = text.splitlines(keepends=True)
    macro = next((index for index, line in enumerate(lines) if line.startswith("MACRO ")), None)
    if macro is None:
        raise OrderError(f"{view}: no MACRO")
    blocks = {}
    supplies = []
    first = last = None
    index = macro + 1
    while index < len(lines):
        found = re.match(r"\s+PIN\s+(\S+)\s*$", lines[index])
        if found:
            name = found.group(1)
            end = next((later for later in range(index + 1, len(lines))
                        if re.match(r"\s+END\s+" + re.escape(name) + r"\s*$", lines[later])), None)
            if end is None:
                raise OrderError(f"{view}: PIN {name} has no END")
            if first is None:
                first = index
            elif last != index:
                raise OrderError(f"{view}: the PIN blocks are not together")
            block = lines[index:end + 1]
            blocks[name] = block
            if any(re.search(r"\bUSE\s+(POWER|GROUND)\b", line) for line in block):
                supplies.append(name)
            last = index = end + 1
            continue
        if re.match(r"END\s+", lines[index]):
            break
        index += 1
    if first is None:
        raise OrderError(f"{view}: no PIN")
    check_sets(view, list(blocks), order, supplies)
    named = [name for name in order] + [name for name in supplies if name not in order]
    body = [line for name in named for line in blocks[name]]
    return "".join(lines[:first] + body + lines[last:])


# Liberty

def liberty_groups(text, start, end):
    """Items between start and end: (kind, name, first, last) for groups, None kind for statements."""
    items = []
    index = start
    while index < end:
        while index < end and text[index] in " \t\r\n":
            index += 1
        if index >= end:
            break
        if text.startswith("/*", index):
            close = text.index("*/", index) + 2
            items.append((None, None, index, close))
            index = close
            continue
        header = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{').match(text, index)
        if header:
            depth = 0
            position = header.end() - 1
            while True:
                character = text[position]
                if character == '"':
                    position = text.index('"', position + 1)
                elif character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
                if position >= end:
                    raise OrderError("unbalanced braces in the Liberty")
            items.append((header.group(1), header.group(2), index, position + 1))
            index = position + 1
            continue
        semicolon = text.find(";", index, end)
        newline = text.find("\n", index, end)
        stop = semicolon + 1 if semicolon >= 0 and (newline < 0 or semicolon < newline) else \
            (newline if newline >= 0 else end)
        items.append((None, None, index, stop))
        index = stop
    return items


def body_span(text, item):
    _kind, _name, first, last = item
    return text.index("{", first) + 1, last - 1


def reorder_body(text, start, end, items, ordered):
    """The text between start and end with the pin and bus items in the order of ordered, a list of
    (item, text) pairs; other items keep their place before or after the pins, and every item its
    own space before it."""
    spaces = {}
    previous = start
    for item in items:
        spaces[item[2]] = text[previous:item[2]]
        previous = item[3]
    movable = [position for position, item in enumerate(items) if item[0] in ("pin", "bus")]
    before = [(item, text[item[2]:item[3]]) for item in items[:movable[0]] if item[0] not in ("pin", "bus")]
    after = [(item, text[item[2]:item[3]]) for item in items[movable[0]:] if item[0] not in ("pin", "bus")]
    return "".join(spaces[item[2]] + body for item, body in before + ordered + after) + text[previous:end]


def order_liberty(text, order, view):
    library = [item for item in liberty_groups(text, 0, len(text)) if item[0] == "library"]
    if len(library) != 1:
        raise OrderError(f"{view}: {len(library)} library groups, expected one")
    cells = [item for item in liberty_groups(text, *body_span(text, library[0])) if item[0] == "cell"]
    if len(cells) != 1:
        raise OrderError(f"{view}: {len(cells)} cells, expected one")
    start, end = body_span(text, cells[0])
    items = liberty_groups(text, start, end)
    rank = {pin: position for position, pin in enumerate(order)}
    pins = []
    entries = []
    for item in items:
        if item[0] == "pin":
            pins.append(item[1])
            entries.append(([item[1]], (item, text[item[2]:item[3]])))
        elif item[0] == "bus":
            inner_start, inner_end = body_span(text, item)
            inner = liberty_groups(text, inner_start, inner_end)
            bits = [bit for bit in inner if bit[0] == "pin"]
            if not bits:
                raise OrderError(f"{view}: bus {item[1]} has no pin groups")
            names = [bit[1] for bit in bits]
            pins.extend(names)
            entries.append((names, (item, inner_start, inner_end, inner, bits)))
    if not entries:
        raise OrderError(f"{view}: the cell has no pins")
    supplies = [item[1] for item in items if item[0] == "pg_pin"]
    order = [pin for pin in order if pin not in supplies]
    rank = {pin: position for position, pin in enumerate(order)}
    check_sets(view, pins, order)

    # A bus is listed whole, at the place of its first bit in the table.
    for names, content in entries:
        places = sorted(rank[name] for name in names)
        between = [pin for pin in order[places[0]:places[-1] + 1] if pin not in names]
        if len(names) > 1 and between:
            print(f"order_pins: note, {view}: bus {content[0][1]} is split in the table by {between[0]} "
                  f"and {len(between) - 1} more pins, and stays whole at its first bit")

    ordered = []
    for names, content in sorted(entries, key=lambda entry: min(rank[name] for name in entry[0])):
        if len(content) == 2:
            ordered.append(content)
            continue
        item, inner_start, inner_end, inner, bits = content
        bit_texts = [(bit, text[bit[2]:bit[3]]) for bit in sorted(bits, key=lambda bit: rank[bit[1]])]
        ordered.append((item, text[item[2]:inner_start] + reorder_body(text, inner_start, inner_end, inner, bit_texts)
                        + text[inner_end:item[3]]))
    return text[:start] + reorder_body(text, start, end, items, ordered) + text[end:]


def main(argv):
    if len(argv) < 2:
        raise SystemExit(__doc__)
    try:
        order = pin_order(argv[0])
        results = {}
        for view in argv[1:]:
            with open(view) as handle:
                text = handle.read()
            if view.endswith(".lef"):
                results[view] = order_lef(text, order, view)
            elif view.endswith(".lib"):
                results[view] = order_liberty(text, order, view)
            else:
                raise OrderError(f"{view}: neither .lef nor .lib")
    except OrderError as error:
        print(f"order_pins: FAIL, {error}", file=sys.stderr)
        return 1
    for view, text in results.items():
        with open(view, "w") as handle:
            handle.write(text)
        print(f"order_pins: {view} in the order of {argv[0]} ({len(order)} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
