#!/usr/bin/env python3
# Spare group map of one level

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import CHARACTER_ADVANCE, LINE_ADVANCE, Canvas, write_png

BLOCK_MASTERS = {"twe_lane", "fakeram_256x128"}
CLOCKS = ("clk", "ring_clk")
TRACE_LEVELS = 30
BUFFER_MASTERS = ("BUF", "INV", "CKINV", "HB")
INPUT_PINS = ("A", "CLK")
TURNED = {"E", "W", "FE", "FW"}
MARK_PIXELS = 6

# Palette entries
INK = 1
BLOCK_FILL = 2
BLOCK_EDGE = 3
GROUP_COLORS = {"clk": 4, "ring_clk": 5}
PALETTE = [(255, 255, 255), (0, 0, 0), (215, 215, 215), (70, 70, 70), (215, 25, 25), (25, 75, 225)]


class MapError(Exception):
    pass


def progress(text):
    print(f"spare_map: {text}", flush=True)


def read_lef(path, sizes, classes):
    try:
        handle = open(path)
    except OSError as error:
        raise MapError(f"cannot read {path} ({error.strerror})")
    found = 0
    macro = None
    properties = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                sizes.pop(macro, None)
                classes.pop(macro, None)
                found += 1
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
            elif words[0] == "CLASS" and len(words) > 1:
                classes.setdefault(macro, words[1])
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                try:
                    sizes.setdefault(macro, (float(words[1]), float(words[3])))
                except ValueError:
                    raise MapError(f"{path}: unreadable SIZE of {macro}: {line.strip()}")
    if not found:
        raise MapError(f"{path} defines no macro")
    return found


def statements(handle, section, path):
    text = ""
    for line in handle:
        if line.lstrip().startswith("END ") and line.split()[1:2] == [section]:
            return
        text += line
        if ";" in line:
            yield text.split()
            text = ""
    raise MapError(f"{path}: the {section} section has no end")


def fill(canvas, left, top, right, bottom, color):
    height, width = canvas.pixels.shape
    canvas.pixels[max(0, top):min(height, bottom + 1), max(0, left):min(width, right + 1)] = color


def main():
    parser = argparse.ArgumentParser(description="Draws where the spare cell groups of a routed level stand, as a PNG picture.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the SIZE of block masters, once per file")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    arguments = parser.parse_args()
    start = time.time()

    try:
        if arguments.width < 200:
            raise MapError(f"--width {arguments.width} is too narrow for a picture")

        # Read the macro sizes
        sizes = {}
        classes = {}
        for path in arguments.lef:
            found = read_lef(path, sizes, classes)
            progress(f"read {found} macros from {path}")
        block_masters = BLOCK_MASTERS | {name for name, kind in classes.items() if kind == "BLOCK"}

        # Read the layout
        design = None
        units = None
        die = None
        sections = []
        blocks = []
        groups = {}
        flops = set()
        unsized = set()
        candidates = set()
        roots = {clock: clock for clock in CLOCKS}
        flop_nets = {}
        drivers = {}
        inputs = {}
        path = arguments.layout
        progress(f"reading {path}")
        try:
            handle = open(path)
        except OSError as error:
            raise MapError(f"cannot read {path} ({error.strerror})")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]

                # Read the header
                if keyword == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif keyword == "UNITS":
                    match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                    if not match:
                        raise MapError(f"{path}: unreadable UNITS line: {line.strip()}")
                    units = int(match.group(1))
                elif keyword == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) < 2:
                        raise MapError(f"{path}: unreadable DIEAREA line: {line.strip()}")
                    xs = [int(point[0]) for point in points]
                    ys = [int(point[1]) for point in points]
                    die = (min(xs), min(ys), max(xs), max(ys))

                # Keep blocks, spares and buffers
                elif keyword == "COMPONENTS":
                    if units is None or die is None:
                        raise MapError(f"{path} has no UNITS or DIEAREA line before its COMPONENTS")
                    sections.append(keyword)
                    if len(words) < 2 or not words[1].isdigit():
                        raise MapError(f"{path}: unreadable COMPONENTS line: {line.strip()}")
                    expected = int(words[1])
                    listed = 0
                    for words in statements(handle, keyword, path):
                        if len(words) < 3 or words[0] != "-":
                            raise MapError(f"{path}: unreadable component: {' '.join(words)[:100]}")
                        listed += 1
                        name = words[1]
                        master = words[2]
                        if "clk" in name or master.startswith(BUFFER_MASTERS):
                            candidates.add(name)
                        spare = name.startswith("spare_") and "_" in name[6:]
                        if not spare and master not in block_masters:
                            continue
                        for index, word in enumerate(words):
                            if word in ("PLACED", "FIXED", "COVER"):
                                break
                        else:
                            raise MapError(f"{path}: {name} is not placed")
                        try:
                            x = int(words[index + 2]) / units
                            y = int(words[index + 3]) / units
                            orientation = words[index + 5]
                        except (ValueError, IndexError):
                            raise MapError(f"{path}: unreadable placement of {name}: {' '.join(words)[:100]}")
                        if master in sizes:
                            width, height = sizes[master]
                        elif spare:
                            width, height = 0.0, 0.0
                            unsized.add(master)
                        else:
                            raise MapError(f"block master {master} of {name} has no SIZE in the LEF files")
                        if orientation in TURNED:
                            width, height = height, width
                        box = (x, y, x + width, y + height)
                        if not spare:
                            blocks.append((name, master, box))
                            continue
                        group, role = name[6:].rsplit("_", 1)
                        groups.setdefault(group, []).append(box)
                        if role == "flop":
                            flops.add(name)
                    if listed != expected:
                        raise MapError(f"{path}: COMPONENTS gives {expected} cells, the section lists {listed}")
                    progress(f"{listed} components, {len(blocks)} blocks, "
                             f"{sum(len(boxes) for boxes in groups.values())} spare cells in {len(groups)} groups")

                # Note the clock pin nets
                elif keyword == "PINS":
                    sections.append(keyword)
                    for words in statements(handle, keyword, path):
                        if len(words) > 1 and words[1] in CLOCKS and "NET" in words[:-1]:
                            roots[words[words.index("NET") + 1]] = words[1]

                # Keep the clock path connections
                # Only the head of each net is split, its routing is skipped line by line.
                elif keyword == "NETS":
                    if "COMPONENTS" not in sections:
                        raise MapError(f"{path}: the NETS section comes before the COMPONENTS")
                    sections.append(keyword)
                    text = None
                    nets = 0
                    for line in handle:
                        stripped = line.lstrip()
                        if stripped.startswith("- "):
                            text = stripped
                        elif text is not None and stripped.startswith("("):
                            text += stripped
                        elif stripped.startswith("END NETS"):
                            break
                        else:
                            continue
                        if "+" not in text and ";" not in text:
                            continue
                        words = text.split()
                        text = None
                        nets += 1
                        net = words[1]
                        for index in range(2, len(words) - 2):
                            if words[index] in ("+", ";"):
                                break
                            if words[index] != "(":
                                continue
                            cell = words[index + 1]
                            pin = words[index + 2]
                            if cell == "PIN":
                                if pin in CLOCKS:
                                    roots[net] = pin
                            elif pin == "CLK" and cell in flops:
                                flop_nets[cell] = net
                            elif cell in candidates:
                                if pin in INPUT_PINS:
                                    inputs.setdefault(cell, {})[pin] = net
                                else:
                                    drivers.setdefault(net, []).append((cell, pin))
                    else:
                        raise MapError(f"{path}: the NETS section has no end")
                    progress(f"{nets} nets, {len(flop_nets)} spare flop clocks, {len(drivers)} buffered nets")
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    break

        # Check what was read
        if design is None or units is None or die is None:
            raise MapError(f"{path} lacks its DESIGN, UNITS or DIEAREA line")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in sections:
                raise MapError(f"{path} has no {section} section")
        if not groups:
            raise MapError(f"{path} holds no spare group, no component is named spare_<group>_<role>")
        if unsized:
            progress(f"no size of {len(unsized)} spare masters, groups measured by their cells' origins")
        die = tuple(value / units for value in die)
        progress(f"{design}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                 + (", ".join(f"{sum(block[1] == master for block in blocks)} {master}"
                              for master in sorted({block[1] for block in blocks})) or "no blocks"))

        # Trace each flop's clock
        clocks = {}
        deepest = 0
        for group in sorted(groups):
            flop = f"spare_{group}_flop"
            if flop not in flops:
                raise MapError(f"spare group {group} has no flop {flop}")
            if flop not in flop_nets:
                raise MapError(f"{flop} has no net on its CLK pin")
            net = flop_nets[flop]
            chain = [net]
            for level in range(TRACE_LEVELS + 1):
                if net in roots:
                    break
                if level == TRACE_LEVELS:
                    raise MapError(f"the clock of {flop} reaches no clock pin within {TRACE_LEVELS} levels: "
                                   f"{' <- '.join(chain[:4])} ...")
                if net not in drivers:
                    raise MapError(f"the clock of {flop} stops at net {net}, driven by no clock buffer: "
                                   f"{' <- '.join(chain)}")
                driver = min(drivers[net], key=lambda choice: choice[1] != "Y")[0]
                source = inputs.get(driver, {})
                net = source.get("A") or source.get("CLK")
                if net is None:
                    raise MapError(f"the clock of {flop} stops at {driver}, which has no A pin on a net")
                chain.append(net)
            clocks[group] = roots[net]
            deepest = max(deepest, len(chain) - 1)
        counts = {clock: sum(value == clock for value in clocks.values()) for clock in CLOCKS}
        progress(f"traced {len(clocks)} flop clocks, the deepest through {deepest} levels")
        progress(f"{len(groups)} spare groups, " + ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCKS))
        for clock in CLOCKS[1:]:
            if counts[clock]:
                progress(f"on {clock}: {', '.join(group for group in sorted(clocks) if clocks[group] == clock)}")

        # Plan the picture
        unit = 2 if arguments.width >= 1000 else 1
        line = LINE_ADVANCE * unit
        margin = 10 * unit
        gap = 8 * unit
        map_left = margin + unit
        map_width = arguments.width - 2 * map_left
        scale = map_width / (die[2] - die[0])
        map_height = max(20, int(round((die[3] - die[1]) * scale)))
        summary = ", ".join(f"{counts[clock]} on {clock}" for clock in CLOCKS)
        title = [f"{design} spare groups: {len(groups)}, {summary}"]
        if (len(title[0]) * CHARACTER_ADVANCE - 1) * unit > arguments.width - 2 * margin:
            title = [f"{design}: {len(groups)} spare groups", summary]
        map_top = margin + len(title) * line + gap + unit
        swatch = 8 * unit
        entries = [(BLOCK_FILL, f"block ({len(blocks)})")]
        entries += [(GROUP_COLORS[clock], f"spare group on {clock} ({counts[clock]})") for clock in CLOCKS]
        legend = []
        row = 0
        x = margin
        for color, label in entries:
            advance = swatch + 4 * unit + (len(label) * CHARACTER_ADVANCE - 1) * unit + 4 * CHARACTER_ADVANCE * unit
            if x > margin and x + advance > arguments.width - margin:
                row += 1
                x = margin
            legend.append((x, row, color, label))
            x += advance
        legend_top = map_top + map_height + unit + gap
        height = legend_top + (row + 1) * (line + 4 * unit) + margin
        canvas = Canvas(arguments.width, height, unit)
        progress(f"drawing {arguments.width} x {height} pixels, {1.0 / scale:.3f} um a pixel")

        # Write the title
        for number, text in enumerate(title):
            canvas.text(margin, margin + number * line, text)

        # Draw the blocks
        for name, master, box in blocks:
            left = map_left + int(round((box[0] - die[0]) * scale))
            right = map_left + int(round((box[2] - die[0]) * scale)) - 1
            top = map_top + int(round((die[3] - box[3]) * scale))
            bottom = map_top + int(round((die[3] - box[1]) * scale)) - 1
            fill(canvas, left, top, right, bottom, BLOCK_FILL)
            canvas.box(left, top, right, bottom, BLOCK_EDGE, unit)

        # Draw the groups
        for group, boxes in groups.items():
            x0 = min(box[0] for box in boxes)
            y0 = min(box[1] for box in boxes)
            x1 = max(box[2] for box in boxes)
            y1 = max(box[3] for box in boxes)
            middle_x = map_left + ((x0 + x1) / 2 - die[0]) * scale
            middle_y = map_top + (die[3] - (y0 + y1) / 2) * scale
            mark_width = max(MARK_PIXELS, (x1 - x0) * scale)
            mark_height = max(MARK_PIXELS, (y1 - y0) * scale)
            left = int(round(middle_x - mark_width / 2))
            top = int(round(middle_y - mark_height / 2))
            right = left + int(round(mark_width)) - 1
            bottom = top + int(round(mark_height)) - 1
            fill(canvas, left, top, right, bottom, GROUP_COLORS[clocks[group]])

        # Outline the die
        canvas.box(map_left - unit, map_top - unit, map_left + map_width + unit - 1, map_top + map_height + unit - 1, INK, unit)

        # Draw the legend
        for x, row, color, label in legend:
            y = legend_top + row * (line + 4 * unit)
            fill(canvas, x, y, x + swatch - 1, y + swatch - 1, color)
            if color == BLOCK_FILL:
                canvas.box(x, y, x + swatch - 1, y + swatch - 1, BLOCK_EDGE, unit)
            canvas.text(x + swatch + 4 * unit, y, label)

        # Write the picture
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        size = write_png(arguments.out, canvas.pixels, PALETTE)
        progress(f"{size / 1024:.0f} kB in {time.time() - start:.1f} s")
        progress(f"wrote {arguments.out}")
    except MapError as error:
        print(f"spare_map: FAIL, {error}", flush=True)
        return 1
    except UnicodeDecodeError:
        print("spare_map: FAIL, an input file is not text", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
