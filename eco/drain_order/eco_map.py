#!/usr/bin/env python3
# Map of the ECO's cells

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from ir_map import MapError, read_lef_sizes, write_png  # noqa: E402

# Kept, removed and added cells, the ECO's new flop, background and frame
PALETTE = [(255, 255, 255), (190, 190, 190), (40, 90, 220), (220, 40, 40), (0, 0, 0), (60, 60, 60)]
KEPT, REMOVED, ADDED, FLOP, FRAME = 1, 2, 3, 4, 5
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    cells = {}
    units = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
    if units is None or not cells:
        raise MapError(f"{path} has no units or no placed components")
    return cells, units


def main():
    parser = argparse.ArgumentParser(description="Draws the cells that the ECO kept, removed and added in a window.")
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cell sizes")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        sizes = read_lef_sizes(arguments.lef)
        start, units = read_components(arguments.start)
        final, _ = read_components(arguments.final)
        x0, y0, x1, y1 = (float(value) for value in arguments.window.split(","))
        width = int((x1 - x0) * arguments.scale)
        height = int((y1 - y0) * arguments.scale)
        canvas = np.zeros((height, width), dtype=np.uint8)

        # Paint each cell whose box meets the window
        def paint(master, x, y, color):
            if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
                return False
            size_x, size_y = sizes[master]
            left, bottom = x / units, y / units
            if left > x1 or left + size_x < x0 or bottom > y1 or bottom + size_y < y0:
                return False
            column0 = max(0, int((left - x0) * arguments.scale))
            column1 = min(width, int((left + size_x - x0) * arguments.scale))
            row0 = max(0, int((y1 - bottom - size_y) * arguments.scale))
            row1 = min(height, int((y1 - bottom) * arguments.scale))
            canvas[row0:row1, column0:column1] = color
            canvas[row0:row1, column0] = FRAME if column1 - column0 > 2 else color
            return True

        counts = {KEPT: 0, REMOVED: 0, ADDED: 0, FLOP: 0}
        for name, (master, x, y, _) in final.items():
            if name in start:
                color = KEPT
            elif "oldest_bank" in name:
                color = FLOP
            else:
                color = ADDED
            counts[color] += paint(master, x, y, color)
        for name, (master, x, y, _) in start.items():
            if name not in final:
                counts[REMOVED] += paint(master, x, y, REMOVED)
        size = write_png(arguments.out, canvas, PALETTE)
    except (MapError, OSError, ValueError) as error:
        print(f"eco_map: FAIL, {error}")
        return 1
    print(f"eco_map: {counts[KEPT]} kept, {counts[REMOVED]} removed and {counts[ADDED]} added cells, "
          f"{counts[FLOP]} new flop, in {arguments.window} um, {width} x {height} pixels, {size} bytes to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
