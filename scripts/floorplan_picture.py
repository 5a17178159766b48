#!/usr/bin/env python3
"""Floorplan picture of a layout, cells coloured by unit, from the cell map of unit_cells.tcl.

Writes the raster as PPM and the labels as an ImageMagick draw file; the Makefile joins them.
"""

import sys
from collections import defaultdict

import numpy as np

COLOURS = {
    "register_file": (228, 26, 28),
    "lanes": (55, 126, 184),
    "lane_sum": (166, 206, 227),
    "LMS": (152, 78, 163),
    "loop": (247, 129, 191),
    "lag_bank": (166, 86, 40),
    "tap_banks": (255, 127, 0),
    "engine_control": (240, 210, 40),
    "writer": (77, 175, 74),
    "scheduler": (0, 110, 90),
    "reader": (178, 223, 138),
    "RAM_arbiter": (128, 128, 0),
    "window": (253, 191, 111),
    "configuration": (202, 178, 214),
    "decision_output": (128, 0, 38),
    "reset_synchronizers": (40, 40, 40),
    "shared_logic": (190, 190, 190),
    "clock_tree": (0, 200, 200),
}
BACKGROUND = (255, 255, 255)
SRAM = (140, 140, 140)
LAYOUT_WIDTH = 480
MARGIN = 16
LEGEND_WIDTH = 144
ROW = 14


def main(map_file, ppm_file, mvg_file, title):
    cells = []
    macros = []
    pins = []
    die = None
    with open(map_file) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "cell":
                cells.append((*map(float, fields[1:5]), fields[5]))
            elif fields[0] == "macro":
                macros.append((*map(float, fields[1:5]), fields[5]))
            elif fields[0] == "pin":
                pins.append((float(fields[1]), float(fields[2]), fields[3]))
            elif fields[0] == "die":
                die = tuple(map(float, fields[1:5]))
            else:
                sys.exit(f"floorplan_picture: unknown line in {map_file}: {line.strip()}")
    if die is None or not cells:
        sys.exit(f"floorplan_picture: no die or no cells in {map_file}")
    spares = [cell for cell in cells if cell[4] == "spares"]
    cells = [cell for cell in cells if cell[4] != "spares"]
    unknown = {cell[4] for cell in cells} - COLOURS.keys()
    if unknown:
        sys.exit(f"floorplan_picture: no colour for {sorted(unknown)}")

    scale = LAYOUT_WIDTH / (die[2] - die[0])
    layout_height = int(round((die[3] - die[1]) * scale))
    width = MARGIN + LAYOUT_WIDTH + MARGIN + LEGEND_WIDTH
    height = max(MARGIN + layout_height + MARGIN, MARGIN + ROW * (len(COLOURS) + 4))

    def to_pixel(x, y):
        return MARGIN + (x - die[0]) * scale, MARGIN + layout_height - (y - die[1]) * scale

    # Cell area by unit per pixel, summed over a 3 by 3 neighbourhood, so that each pixel takes the
    # unit that fills most of the area around it.
    names = list(COLOURS)
    index = {name: number for number, name in enumerate(names)}
    area = np.zeros((len(names), layout_height, LAYOUT_WIDTH))
    for x0, y0, x1, y1, unit in cells:
        column = min(int(((x0 + x1) / 2 - die[0]) * scale), LAYOUT_WIDTH - 1)
        row = min(int((die[3] - (y0 + y1) / 2) * scale), layout_height - 1)
        area[index[unit], row, column] += (x1 - x0) * (y1 - y0)
    padded = np.pad(area, ((0, 0), (1, 1), (1, 1)))
    summed = sum(padded[:, 1 + dy:1 + dy + layout_height, 1 + dx:1 + dx + LAYOUT_WIDTH]
                 for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    winner = summed.argmax(axis=0)
    # a pixel whose neighbourhood is less than a tenth covered stays empty
    filled = summed.sum(axis=0) > 0.1 * 9 / scale ** 2

    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    palette = np.array([COLOURS[name] for name in names], dtype=np.uint8)
    layout = image[MARGIN:MARGIN + layout_height, MARGIN:MARGIN + LAYOUT_WIDTH]
    layout[filled] = palette[winner[filled]]

    with open(ppm_file, "wb") as stream:
        stream.write(f"P6 {width} {height} 255\n".encode())
        stream.write(image.tobytes())

    draw = ["font-size 9", "stroke-width 1"]

    # die outline and SRAMs with their names
    left, top = to_pixel(die[0], die[3])
    right, bottom = to_pixel(die[2], die[1])
    draw.append(f"fill none stroke black rectangle {left - 1:.1f},{top - 1:.1f} {right:.1f},{bottom:.1f}")
    for x0, y0, x1, y1, name in macros:
        px0, py0 = to_pixel(x0, y1)
        px1, py1 = to_pixel(x1, y0)
        draw.append(f"fill rgb{SRAM} stroke black rectangle {px0:.1f},{py0:.1f} {px1:.1f},{py1:.1f}")
        label = name.split(".")[0].removeprefix("u_")
        centre_x, centre_y = (px0 + px1) / 2, (py0 + py1) / 2
        draw.append(f"push graphic-context fill black stroke none translate {centre_x + 3:.1f},{centre_y:.1f} "
                    f"rotate -90 text {-len(label) * 2.6:.1f},0 '{label}' pop graphic-context")

    # spare modules as small black squares on top of the units
    marks = set()
    for x0, y0, x1, y1, _ in spares:
        px, py = to_pixel((x0 + x1) / 2, (y0 + y1) / 2)
        marks.add((round(px / 4) * 4, round(py / 4) * 4))
    for px, py in sorted(marks):
        draw.append(f"fill black stroke white rectangle {px - 2:.1f},{py - 2:.1f} {px + 2:.1f},{py + 2:.1f}")

    # pins as ticks outside the die, with the port names of each edge
    edges = defaultdict(set)
    for x, y, name in pins:
        px, py = to_pixel(x, y)
        port = name.split("[")[0]
        if abs(px - left) < 2:
            draw.append(f"fill none stroke blue line {left - 6:.1f},{py:.1f} {left - 2:.1f},{py:.1f}")
            edges["west"].add((py, port))
        elif abs(px - right) < 2:
            draw.append(f"fill none stroke blue line {right + 1:.1f},{py:.1f} {right + 5:.1f},{py:.1f}")
            edges["east"].add((py, port))
        elif abs(py - top) < 2:
            draw.append(f"fill none stroke blue line {px:.1f},{top - 6:.1f} {px:.1f},{top - 2:.1f}")
            edges["north"].add((px, port))
        else:
            draw.append(f"fill none stroke blue line {px:.1f},{bottom + 1:.1f} {px:.1f},{bottom + 5:.1f}")
            edges["south"].add((px, port))

    def groups(entries):
        """Port names of an edge in one string, buses of a prefix as prefix_*."""
        order = []
        for _, port in sorted(entries):
            short = port.split("_")[0] + "_*" if port.startswith(("axil_", "scan_")) else port
            if short not in order:
                order.append(short)
        return ", ".join(order)

    if edges["north"]:
        positions = [position for position, _ in edges["north"]]
        draw.append(f"fill blue stroke none text {min(positions):.1f},{top - 8:.1f} '{groups(edges['north'])}'")
    if edges["south"]:
        positions = [position for position, _ in edges["south"]]
        draw.append(f"fill blue stroke none text {min(positions):.1f},{bottom + 13:.1f} '{groups(edges['south'])}'")
    for edge, x, angle in (("west", left - 8, -90), ("east", right + 13, -90)):
        if edges[edge]:
            positions = [position for position, _ in edges[edge]]
            middle = (min(positions) + max(positions)) / 2
            text = groups(edges[edge])
            draw.append(f"push graphic-context fill blue stroke none translate {x:.1f},{middle:.1f} "
                        f"rotate {angle} text {-len(text) * 2.3:.1f},0 '{text}' pop graphic-context")

    # legend
    legend_x = MARGIN + LAYOUT_WIDTH + MARGIN + 6
    draw.append(f"fill black stroke none font-size 10 text {legend_x},{MARGIN + 4} '{title}' font-size 9")
    entries = [(name.replace("_", " "), f"rgb{colour}") for name, colour in COLOURS.items()]
    entries.append(("SRAM", f"rgb{SRAM}"))
    if spares:
        entries.append(("spare cells", "black"))
    for number, (label, colour) in enumerate(entries):
        y = MARGIN + ROW * (number + 1)
        draw.append(f"fill {colour} stroke black rectangle {legend_x},{y} {legend_x + 10},{y + 9}")
        draw.append(f"fill black stroke none text {legend_x + 15},{y + 8} '{label}'")

    y = MARGIN + ROW * (len(entries) + 1) + 8
    draw.append(f"fill black stroke none text {legend_x},{y} 'die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um'")

    with open(mvg_file, "w") as stream:
        stream.write("\n".join(draw) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: floorplan_picture.py MAP PPM MVG TITLE")
    main(*sys.argv[1:])
