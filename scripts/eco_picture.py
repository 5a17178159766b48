#!/usr/bin/env python3
"""Picture of a metal-only ECO: the patched layout around its spares, with the rerouted nets drawn
over it.

usage: python3 scripts/eco_picture.py GDS DEF NETS_REPORT PNG X0 Y0 X1 Y1

GDS and DEF are the patched layout (build/eco/NAME/final), NETS_REPORT the stage's eco_metal.nets,
whose first column names every net the patch touched. The picture shows the window X0 Y0 X1 Y1 (um)
of the GDS with the cells' outlines, the touched nets' routed segments from
the DEF in red (the spare modules' tie nets in orange), and the spares that the patch took, those
whose inputs left their tie net, outlined in green. The script fails if a touched net has no routed
segment in the DEF or no spare was taken.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

ROUTE_LAYERS = {f"M{n}": n for n in range(1, 10)}
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def fail(message):
    print(f"eco_picture: FAIL, {message}")
    raise SystemExit(1)


def read_def(path, touched):
    """Routed segments of the touched nets (layer, points in DBU), the DBU, the components' places and
    each net's pins."""
    segments = {name: [] for name in touched}
    places, pins = {}, {}
    dbu = None
    section = None
    net, statement = None, ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                match = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", text)
                if match:
                    places[words[1]] = (words[2], int(match.group(1)), int(match.group(2)))
            if section != "nets":
                continue
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                net = net if net in segments else None
                if net:
                    pins[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            if net is None:
                continue
            for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                words = part.split()
                if not words or words[0] not in ROUTE_LAYERS:
                    continue
                points, last = [], None
                for x, y in POINT.findall(part):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                segments[net].append((words[0], points))
            if text.endswith(";"):
                net = None
    if dbu is None:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    return dbu, segments, places, pins


def main():
    if len(sys.argv) != 9:
        raise SystemExit(__doc__)
    gds, def_path, report, png = sys.argv[1:5]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[5:9])

    with open(report) as handle:
        touched = [line.split()[0] for line in handle if line.strip()][1:]
    if not touched:
        fail(f"{report} names no net")
    dbu, segments, places, pins = read_def(def_path, set(touched))
    empty = [name for name in touched if not segments[name] and len(pins.get(name, [])) > 1]
    if empty:
        fail(f"no routed segment in {def_path} for {', '.join(sorted(empty))}")

    # Spares taken: a spare pin on a touched net other than its own module's tie net.
    taken = set()
    for name in touched:
        for instance, _ in pins.get(name, []):
            instance = instance.replace("\\", "")
            module = re.match(r"^(spare_.+_\d\d)_[a-z0-9_]+$", instance)
            if module and name != f"{module.group(1)}_tie":
                taken.add(instance)
    if not taken:
        fail("the touched nets reach no spare outside its tie net")

    view = lay.LayoutView()
    view.load_layout(gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    scale = layout.dbu * dbu  # DEF units to layout units

    def layer(name, number):
        return layout.layer(db.LayerInfo(number, 0, name))

    rerouted = layer("rerouted", 1000)
    ties = layer("tie nets", 1001)
    spares = layer("spares taken", 1002)
    for name in touched:
        target = ties if re.match(r"^spare_.+_tie$", name) else rerouted
        for _, points in segments[name]:
            path = [db.Point(round(x / scale), round(y / scale)) for x, y in points]
            if len(path) == 1:
                path.append(path[0])
            top.shapes(target).insert(db.Path(path, round(0.08 / layout.dbu)))
    for name in sorted(taken):
        if name not in places:
            fail(f"{name} has no place in {def_path}")
        master, x, y = places[name]
        cell = layout.cell(master)
        box = cell.bbox() if cell else db.Box(0, 0, round(0.5 / layout.dbu), round(0.27 / layout.dbu))
        origin = db.Point(round(x / scale), round(y / scale))
        top.shapes(spares).insert(db.Box(origin, origin + db.Vector(box.width(), box.height())))

    # Layers: the cells' outlines of the GDS, and the drawn layers on top.
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    colours = {rerouted: 0xE02020, ties: 0xF08000, spares: 0x10B040}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        props = lay.LayerPropertiesNode()
        props.source_layer_index = index
        if index in colours:
            props.fill_color = colours[index]
            props.frame_color = colours[index]
            props.dither_pattern = 0 if index != spares else 1
            props.width = 2 if index == spares else 1
        elif info.datatype == 0 and info.layer in (100, 235):  # cell outlines
            props.frame_color = 0xB0B0B0
            props.dither_pattern = 1
        else:
            props.visible = False
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(png, 1000, round(1000 * (y1 - y0) / (x1 - x0)))
    print(f"eco_picture: {len(touched)} nets, {sum(len(s) for s in segments.values())} segments, "
          f"{len(taken)} spares taken, window ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um, {png}")


if __name__ == "__main__":
    main()
