#!/usr/bin/env python3
"""Copy of the final GDS for the whole-die DRC deck, with the SRAMs' pins drawn and pin shapes as metal.

usage: python3 scripts/drc_layout.py IN_GDS OUT_GDS LAYER_FILE BLACK_BOXES MACRO_LEF...

The kit ships no layout of the fakeram SRAMs, so their cells are empty in the GDS. Sign-off's DRC
windows draw each black box's LEF pins on its metal layers (datatype 0) and nothing else, and we do
the same here, so that the deck sees the wires that end on them. Pin shapes of the block's ports
(the stream-out's .PIN datatype) are added to their metal where metal does not already cover them.

BLACK_BOXES gets one line per black-box instance: its cell, its outline in um and the layers of its
pins, for scripts/drc_windows.py.
"""

import re
import sys

import klayout.db as db


def layer_map(layer_file):
    """Layer name to (layer, datatype), from the stream-out's LEF/DEF map in the .lyt."""
    text = open(layer_file).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise SystemExit(f"drc_layout: FAIL, no LEF/DEF layer map in {layer_file}")
    names = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, number = (part.strip() for part in entry.split(":"))
        layer, datatype = number.split("/")
        names[name] = (int(layer), int(datatype))
    return names


def macro_pins(lef):
    """Macro name to its size and pin rectangles (layer name, box in um), PORT shapes only."""
    macros = {}
    macro = layer = None
    in_port = False
    for number, line in enumerate(open(lef), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = {"size": None, "pins": []}
        elif macro and not in_port and words[0] == "SIZE":
            macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and not in_port and words[0] in ("ORIGIN", "FOREIGN"):
            offset = words[1:3] if words[0] == "ORIGIN" else words[2:4]
            if any(float(value) for value in offset):
                raise SystemExit(f"drc_layout: FAIL, {lef}:{number}: an offset origin is not read")
        elif words[0] == "PORT" and macro:
            in_port = True
        elif words[0] == "END" and in_port and len(words) == 1:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            macros[macro]["pins"].append((layer, db.DBox(x1, y1, x2, y2)))
        elif in_port and words[0] not in ("CLASS",):
            raise SystemExit(f"drc_layout: FAIL, {lef}:{number}: port shape '{words[0]}' is not read")
    return macros


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    source, target, layer_file, black_boxes = sys.argv[1:5]
    names = layer_map(layer_file)

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    # SRAM pins
    macros = {}
    for lef in sys.argv[5:]:
        macros.update(macro_pins(lef))
    empty = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
    black = {cell.cell_index() for cell in empty}
    for cell in empty:
        if cell.name not in macros or not macros[cell.name]["size"]:
            raise SystemExit(f"drc_layout: FAIL, cell {cell.name} has no layout and no LEF among the macros given")
        for name, box in macros[cell.name]["pins"]:
            if name not in names:
                raise SystemExit(f"drc_layout: FAIL, LEF layer {name} of {cell.name} is not in {layer_file}")
            cell.shapes(layout.layer(*names[name])).insert(box)
        print(f"drc_layout: {cell.name}: {len(macros[cell.name]['pins'])} pin shapes drawn")

    # black-box outlines
    with open(black_boxes, "w") as out:
        for instance in top.each_inst():
            cell = instance.cell
            if cell.cell_index() not in black:
                continue
            width, height = macros[cell.name]["size"]
            outline = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            layers = sorted({name for name, _ in macros[cell.name]["pins"]})
            out.write(f"{cell.name} {outline.left:.4f} {outline.bottom:.4f} {outline.right:.4f} {outline.top:.4f} "
                      f"{' '.join(layers)}\n")

    # port pins as metal
    for name, (layer, datatype) in sorted(names.items()):
        if not name.endswith(".PIN"):
            continue
        pin_index = layout.find_layer(layer, datatype)
        if pin_index is None:
            continue
        metal = names[name[: -len(".PIN")]]
        metal_index = layout.layer(*metal)
        shapes = db.Region(top.begin_shapes_rec(pin_index))
        bare = shapes - db.Region(top.begin_shapes_rec(metal_index))
        top.shapes(metal_index).insert(bare)
        print(f"drc_layout: {name}: {shapes.count()} pin shapes, {bare.count()} pieces not covered by metal added")

    layout.write(target)


if __name__ == "__main__":
    main()
