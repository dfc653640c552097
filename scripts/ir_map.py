#!/usr/bin/env python3
# IR drop map of one level

import argparse
import json
import math
import os
import re
import struct
import sys
import time
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Glyphs of five columns and eight rows, the last row for descenders
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....|.....",
    "!": "..#..|..#..|..#..|..#..|..#..|.....|..#..|.....",
    '"': ".#.#.|.#.#.|.....|.....|.....|.....|.....|.....",
    "#": ".#.#.|.#.#.|#####|.#.#.|#####|.#.#.|.#.#.|.....",
    "$": "..#..|.####|#.#..|.###.|..#.#|####.|..#..|.....",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##|.....",
    "&": ".##..|#..#.|#.#..|.#...|#.#.#|#..#.|.##.#|.....",
    "'": "..#..|..#..|.....|.....|.....|.....|.....|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.|.....",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...|.....",
    "*": ".....|..#..|#.#.#|.###.|#.#.#|..#..|.....|.....",
    "+": ".....|..#..|..#..|#####|..#..|..#..|.....|.....",
    ",": ".....|.....|.....|.....|.....|.##..|.##..|..#..",
    "-": ".....|.....|.....|#####|.....|.....|.....|.....",
    ".": ".....|.....|.....|.....|.....|.##..|.##..|.....",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.|.....",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.|.....",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####|.....",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.|.....",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.|.....",
    "5": "#####|#....|####.|....#|....#|#...#|.###.|.....",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.|.....",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...|.....",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.|.....",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..|.....",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....|.....",
    ";": ".....|.##..|.##..|.....|.##..|.##..|..#..|.#...",
    "<": "...#.|..#..|.#...|#....|.#...|..#..|...#.|.....",
    "=": ".....|.....|#####|.....|#####|.....|.....|.....",
    ">": ".#...|..#..|...#.|....#|...#.|..#..|.#...|.....",
    "?": ".###.|#...#|....#|...#.|..#..|.....|..#..|.....",
    "@": ".###.|#...#|....#|.##.#|#.#.#|#.#.#|.###.|.....",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#|.....",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.|.....",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.|.....",
    "D": "###..|#..#.|#...#|#...#|#...#|#..#.|###..|.....",
    "E": "#####|#....|#....|####.|#....|#....|#####|.....",
    "F": "#####|#....|#....|####.|#....|#....|#....|.....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####|.....",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#|.....",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.|.....",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..|.....",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#|.....",
    "L": "#....|#....|#....|#....|#....|#....|#####|.....",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#|.....",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#|.....",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.|.....",
    "P": "####.|#...#|#...#|####.|#....|#....|#....|.....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#|.....",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#|.....",
    "S": ".####|#....|#....|.###.|....#|....#|####.|.....",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..|.....",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.|.....",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..|.....",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.|.....",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#|.....",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..|.....",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####|.....",
    "[": ".###.|.#...|.#...|.#...|.#...|.#...|.###.|.....",
    "\\": ".....|#....|.#...|..#..|...#.|....#|.....|.....",
    "]": ".###.|...#.|...#.|...#.|...#.|...#.|.###.|.....",
    "^": "..#..|.#.#.|#...#|.....|.....|.....|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|.....|#####",
    "`": ".#...|..#..|.....|.....|.....|.....|.....|.....",
    "a": ".....|.....|.###.|....#|.####|#...#|.####|.....",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.|.....",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.|.....",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####|.....",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.|.....",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...|.....",
    "g": ".....|.....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#|.....",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.|.....",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.|.....",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.|.....",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#|.....",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#|.....",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.|.....",
    "p": ".....|.....|####.|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....|.....",
    "s": ".....|.....|.####|#....|.###.|....#|####.|.....",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.|.....",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#|.....",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..|.....",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.|.....",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#|.....",
    "y": ".....|.....|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####|.....",
    "{": "...#.|..#..|..#..|.#...|..#..|..#..|...#.|.....",
    "|": "..#..|..#..|..#..|..#..|..#..|..#..|..#..|.....",
    "}": ".#...|..#..|..#..|...#.|..#..|..#..|.#...|.....",
    "~": ".....|.....|.#...|#.#.#|...#.|.....|.....|.....",
}
GLYPH_COLUMNS = 5
GLYPH_ROWS = 8
CHARACTER_ADVANCE = 6
LINE_ADVANCE = 11

# Color ramp from no drop to the top of the scale
RAMP_ANCHORS = [
    (0.00, (40, 20, 110)),
    (0.15, (40, 70, 200)),
    (0.35, (30, 165, 215)),
    (0.55, (90, 200, 90)),
    (0.72, (240, 220, 50)),
    (0.87, (245, 130, 30)),
    (1.00, (185, 20, 20)),
]
RAMP_LEVELS = 240

# Palette entries below the ramp
BACKGROUND = 0
INK = 1
EMPTY = 2
MARKER = 3
RAMP_START = 16
FIXED_COLORS = {BACKGROUND: (255, 255, 255), INK: (0, 0, 0), EMPTY: (200, 200, 200), MARKER: (255, 255, 255)}

# Orientations that turn a macro by a quarter
TURNED = {"E", "W", "FE", "FW"}


class MapError(Exception):
    pass


def progress(text):
    print(f"ir_map: {text}", flush=True)


def read_rail(path, rail, supply, ground):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MapError(f"cannot read {path} ({error.strerror})")
    except UnicodeDecodeError:
        raise MapError(f"{path} is not a text file")
    if not lines:
        raise MapError(f"{path} is empty")
    if [field.strip() for field in lines[0].split(",")] != HEADER:
        raise MapError(f"{path} does not begin with the header {','.join(HEADER)}")

    # Parse the pins
    names = []
    xs = []
    ys = []
    volts = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.rsplit(",", 5)
        if len(fields) != 6:
            raise MapError(f"{path} line {number} has {len(fields)} fields, not 6")
        if fields[1].strip() != rail:
            raise MapError(f"{path} line {number} is a pin of {fields[1].strip()}, not of {rail}")
        try:
            x = float(fields[3])
            y = float(fields[4])
            volt = float(fields[5])
        except ValueError:
            raise MapError(f"{path} line {number} has an unreadable number: {line[:100]}")
        names.append(fields[0])
        xs.append(x)
        ys.append(y)
        volts.append(volt)
    if not volts:
        raise MapError(f"{path} holds no pins, the {rail} rail is empty")
    xs = np.array(xs)
    ys = np.array(ys)
    volts = np.array(volts)
    if not (np.isfinite(xs).all() and np.isfinite(ys).all() and np.isfinite(volts).all()):
        raise MapError(f"{path} holds a value that is not a finite number")

    # Convert to drop in percent of the supply
    if ground:
        drops = volts / supply * 100.0
    else:
        drops = (supply - volts) / supply * 100.0
    if drops.min() < -0.5 or drops.max() > 50.0:
        raise MapError(f"{path}: voltages from {volts.min():.6f} to {volts.max():.6f} V "
                       f"are not those of a {'ground' if ground else 'supply'} rail at {supply} V")
    return {"rail": rail, "names": names, "x": xs, "y": ys, "volts": volts, "drops": drops}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise MapError(f"cannot read {path} ({error.strerror})")
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                found += 1
        if not found:
            raise MapError(f"{path} defines no macro with a SIZE")
    return sizes


def read_def(path, level, sizes):
    design = None
    units = None
    die = None
    expected = None
    seen = 0
    macros = []
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise MapError(f"cannot read {path} ({error.strerror})")
    with handle:
        # Read the header up to the components
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[0] == "UNITS":
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if not match:
                    raise MapError(f"{path}: unreadable UNITS line: {line.strip()}")
                units = int(match.group(1))
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2:
                    raise MapError(f"{path}: unreadable DIEAREA line: {line.strip()}")
                xs = [int(point[0]) for point in points]
                ys = [int(point[1]) for point in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise MapError(f"{path}: unreadable COMPONENTS line: {line.strip()}")
                expected = int(words[1])
                break
        if design is None or units is None or die is None:
            raise MapError(f"{path} lacks its DESIGN, UNITS or DIEAREA line")
        if design != level:
            raise MapError(f"{path} is the layout of {design}, not of {level}")

        # Read the macro placements when their sizes are known
        if sizes:
            if expected is None:
                raise MapError(f"{path} has no COMPONENTS section")
            for line in handle:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[0] != "-":
                    raise MapError(f"{path}: unreadable component: {' '.join(words)[:100]}")
                seen += 1
                if words[2] not in sizes:
                    continue
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
                if not place:
                    raise MapError(f"{path}: macro {words[1]} has no placement")
                width, height = sizes[words[2]]
                if place.group(3) in TURNED:
                    width, height = height, width
                left = int(place.group(1)) / units
                bottom = int(place.group(2)) / units
                macros.append((words[1], words[2], left, bottom, left + width, bottom + height))
            else:
                raise MapError(f"{path}: the COMPONENTS section has no end")
            if seen != expected:
                raise MapError(f"{path}: COMPONENTS gives {expected} cells, the section lists {seen}")
    die = tuple(value / units for value in die)
    return die, macros


def glyph_bitmaps(scale):
    bitmaps = {}
    for character, pattern in GLYPHS.items():
        rows = pattern.split("|")
        bitmap = np.array([[cell == "#" for cell in row] for row in rows], dtype=bool)
        bitmaps[character] = np.kron(bitmap, np.ones((scale, scale), dtype=bool))
    return bitmaps


class Canvas:
    def __init__(self, width, height, scale):
        self.pixels = np.full((height, width), BACKGROUND, dtype=np.uint8)
        self.scale = scale
        self.bitmaps = glyph_bitmaps(scale)

    def text_width(self, text):
        return max(0, len(text) * CHARACTER_ADVANCE - 1) * self.scale

    def text(self, left, top, text, color=INK):
        height, width = self.pixels.shape
        for index, character in enumerate(text):
            bitmap = self.bitmaps.get(character, self.bitmaps["?"])
            x = left + index * CHARACTER_ADVANCE * self.scale
            if x < 0 or top < 0 or x + bitmap.shape[1] > width or top + bitmap.shape[0] > height:
                continue
            region = self.pixels[top:top + bitmap.shape[0], x:x + bitmap.shape[1]]
            region[bitmap] = color

    def box(self, left, top, right, bottom, color=INK, thickness=1):
        height, width = self.pixels.shape
        left = max(0, left)
        top = max(0, top)
        right = min(width - 1, right)
        bottom = min(height - 1, bottom)
        if right < left or bottom < top:
            return
        self.pixels[top:top + thickness, left:right + 1] = color
        self.pixels[bottom - thickness + 1:bottom + 1, left:right + 1] = color
        self.pixels[top:bottom + 1, left:left + thickness] = color
        self.pixels[top:bottom + 1, right - thickness + 1:right + 1] = color

    def ring(self, x, y, radius, thickness, color):
        height, width = self.pixels.shape
        rows, columns = np.ogrid[0:height, 0:width]
        distance = np.sqrt((rows - y) ** 2 + (columns - x) ** 2)
        self.pixels[(distance <= radius) & (distance > radius - thickness)] = color


def ramp_palette():
    palette = [(0, 0, 0)] * 256
    for index, color in FIXED_COLORS.items():
        palette[index] = color
    positions = [anchor[0] for anchor in RAMP_ANCHORS]
    for level in range(RAMP_LEVELS):
        position = level / (RAMP_LEVELS - 1)
        palette[RAMP_START + level] = tuple(
            int(round(np.interp(position, positions, [anchor[1][channel] for anchor in RAMP_ANCHORS])))
            for channel in range(3))
    return palette


def ramp_index(drops, scale_top):
    levels = np.clip(np.round(drops / scale_top * (RAMP_LEVELS - 1)), 0, RAMP_LEVELS - 1)
    return (levels + RAMP_START).astype(np.uint8)


def tick_step(scale_top):
    for step in (0.01, 0.02, 0.05, 0.1, 0.2, 0.5, 1.0, 2.0, 5.0, 10.0):
        if scale_top / step <= 6.0 + 1e-9:
            return step
    return 10.0


def draw_map(canvas, left, top, width, height, die, macros, rail, scale_top, fill_um):
    die_left, die_bottom, die_right, die_top = die
    um_per_pixel = (die_right - die_left) / width

    # Take the worst drop of each pixel
    columns = np.clip(((rail["x"] - die_left) / (die_right - die_left) * width).astype(int), 0, width - 1)
    rows = np.clip(((die_top - rail["y"]) / (die_top - die_bottom) * height).astype(int), 0, height - 1)
    grid = np.full((height, width), -np.inf)
    np.maximum.at(grid, (rows, columns), rail["drops"])
    covered = np.isfinite(grid).sum()

    # Close small gaps between pins
    # A gap narrower than the fill distance lies between cells whose pins fall in other pixels, so it takes its neighbors' worst drop.
    for _ in range(int(round(fill_um / um_per_pixel))):
        padded = np.pad(grid, 1, constant_values=-np.inf)
        neighbors = grid.copy()
        for row_shift in (0, 1, 2):
            for column_shift in (0, 1, 2):
                neighbors = np.maximum(neighbors, padded[row_shift:row_shift + height, column_shift:column_shift + width])
        grid = np.where(np.isfinite(grid), grid, neighbors)

    # Clear the macros
    centre_x = die_left + (np.arange(width) + 0.5) * um_per_pixel
    centre_y = die_top - (np.arange(height) + 0.5) * (die_top - die_bottom) / height
    inside = np.zeros((height, width), dtype=bool)
    for macro in macros:
        in_columns = (centre_x >= macro[2]) & (centre_x <= macro[4])
        in_rows = (centre_y >= macro[3]) & (centre_y <= macro[5])
        inside |= in_rows[:, None] & in_columns[None, :]
    grid[inside] = -np.inf
    empty = ~np.isfinite(grid)

    # Color the pixels
    image = np.where(empty, EMPTY, ramp_index(np.where(empty, 0.0, grid), scale_top)).astype(np.uint8)
    canvas.pixels[top:top + height, left:left + width] = image

    # Outline the die and the macros
    thickness = canvas.scale
    for macro in macros:
        macro_left = left + int(round((macro[2] - die_left) / um_per_pixel))
        macro_right = left + int(round((macro[4] - die_left) / um_per_pixel))
        macro_top = top + int(round((die_top - macro[5]) / (die_top - die_bottom) * height))
        macro_bottom = top + int(round((die_top - macro[3]) / (die_top - die_bottom) * height))
        canvas.box(macro_left, macro_top, macro_right, macro_bottom, INK, thickness)
    canvas.box(left - thickness, top - thickness, left + width + thickness - 1, top + height + thickness - 1, INK, thickness)

    # Mark the worst pin
    worst = int(np.argmax(rail["drops"]))
    worst_column = left + min(width - 1, int((rail["x"][worst] - die_left) / um_per_pixel))
    worst_row = top + min(height - 1, int((die_top - rail["y"][worst]) / (die_top - die_bottom) * height))
    radius = 7 * canvas.scale
    canvas.ring(worst_column, worst_row, radius + thickness, thickness, INK)
    canvas.ring(worst_column, worst_row, radius, 2 * thickness, MARKER)
    canvas.ring(worst_column, worst_row, radius - 2 * thickness, thickness, INK)
    return covered, int(empty.sum()) - int(inside.sum())


def draw_scale(canvas, left, top, length, scale_top, supply, rails):
    unit = canvas.scale
    line = LINE_ADVANCE * unit
    bar_top = top + 2 * line + 6 * unit
    bar_height = 12 * unit

    # Label each rail's worst drop above the bar
    # Labels stand right of their flag lines and the rightmost takes the lower row, so no line crosses another label.
    flags = []
    for rail in rails:
        worst = float(rail["drops"].max())
        x = left + int(round(min(worst, scale_top) / scale_top * (length - 1)))
        flags.append((x, f"{rail['rail']} {worst:.2f}"))
    placed = []
    spacing = 2 * CHARACTER_ADVANCE * unit
    for x, label in sorted(flags, reverse=True):
        width = canvas.text_width(label)
        label_left = x + 3 * unit
        if label_left + width > canvas.pixels.shape[1] - unit:
            label_left = x - 3 * unit - width
        row = 1
        for other_left, other_right in placed:
            if label_left < other_right + spacing and label_left + width + spacing > other_left:
                row = 0
        if row == 1:
            placed.append((label_left, label_left + width))
        canvas.text(label_left, top + row * line, label)
        canvas.pixels[top + row * line:bar_top, x:x + unit] = INK

    # Draw the bar and its ticks
    levels = ramp_index(np.linspace(0.0, scale_top, length), scale_top)
    canvas.pixels[bar_top:bar_top + bar_height, left:left + length] = levels[None, :]
    canvas.box(left - unit, bar_top - unit, left + length + unit - 1, bar_top + bar_height + unit - 1, INK, unit)
    step = tick_step(scale_top)
    decimals = max(0, -int(math.floor(math.log10(step) + 1e-9)))
    ticks = int(math.floor(scale_top / step + 1e-9))
    for tick in range(ticks + 1):
        value = tick * step
        x = left + int(round(value / scale_top * (length - 1)))
        canvas.pixels[bar_top + bar_height:bar_top + bar_height + 5 * unit, x:x + unit] = INK
        label = f"{value:.{decimals}f}"
        canvas.text(x - canvas.text_width(label) // 2, bar_top + bar_height + 7 * unit, label)

    # Label the axis
    millivolts = supply * 10.0
    axis = f"IR drop in % of {supply:g} V (1 % = {millivolts:g} mV)"
    if any(float(rail["drops"].max()) > scale_top for rail in rails):
        axis += f", drops above {scale_top:g} % drawn as {scale_top:g} %"
    canvas.text(left + (length - canvas.text_width(axis)) // 2, bar_top + bar_height + 7 * unit + line + 2 * unit, axis)
    return bar_top + bar_height + 7 * unit + 2 * line + 2 * unit


def rail_title(rail, supply, canvas, width):
    worst = int(np.argmax(rail["drops"]))
    drop = float(rail["drops"][worst])
    first = f"{rail['rail']} worst drop {drop:.2f} % ({drop * supply * 10.0:.1f} mV)"
    second = f"at x {rail['x'][worst]:.2f} um, y {rail['y'][worst]:.2f} um"
    if canvas.text_width(first + "  " + second) <= width:
        return [first + "  " + second]
    return [first, second]


def fit_text(canvas, text, width):
    if canvas.text_width(text) <= width:
        return text
    parts = text.split("/")
    while len(parts) > 1 and canvas.text_width(".../" + "/".join(parts)) > width:
        parts = parts[1:]
    return ".../" + "/".join(parts)


def write_png(path, pixels, palette):
    height, width = pixels.shape
    raw = np.zeros((height, width + 1), dtype=np.uint8)
    raw[:, 1:] = pixels
    used = int(pixels.max()) + 1

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colors = b"".join(struct.pack("BBB", *color) for color in palette[:used])
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colors)
    data += chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b"")
    partial = path + ".part"
    with open(partial, "wb") as handle:
        handle.write(data)
    os.replace(partial, path)
    return len(data)


def main():
    parser = argparse.ArgumentParser(description="Draws one level's static IR drop on both rails as a PNG picture.")
    parser.add_argument("--level", required=True, help="design name of the level, as in its DEF")
    parser.add_argument("--run", required=True, help="sign-off output folder whose ir/ holds the voltage files")
    parser.add_argument("--def", dest="layout", required=True, help="the level's DEF, for the die and macro outlines")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the SIZE of macros to outline, once per file")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--power", default="VDD", help="supply net")
    parser.add_argument("--ground", default="VSS", help="ground net")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--scale-max", type=float, default=3.0, help="drop in percent at the top of the color scale")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--arrange", choices=["auto", "stacked", "side"], default="auto",
                        help="rails one above the other or side by side, by default from the die's shape")
    parser.add_argument("--fill", type=float, default=1.5, help="gap between pins in um that takes its neighbors' drop")
    arguments = parser.parse_args()
    start = time.time()

    try:
        if arguments.supply <= 0 or arguments.scale_max <= 0 or arguments.fill < 0:
            raise MapError("--supply and --scale-max must be positive and --fill not negative")
        if arguments.width < 200:
            raise MapError(f"--width {arguments.width} is too narrow for a picture")

        # Check that the run is of this level
        run = arguments.run.rstrip("/")
        report_path = os.path.join(run, "report.json")
        if os.path.exists(report_path):
            try:
                with open(report_path) as handle:
                    report = json.load(handle)
            except (OSError, ValueError) as error:
                raise MapError(f"{report_path} is unreadable ({error})")
            if arguments.level not in (report.get("name"), report.get("top")):
                raise MapError(f"{run} is the run of {report.get('name')}, not of {arguments.level}")

        # Read both rails
        rails = []
        for net, ground in ((arguments.power, False), (arguments.ground, True)):
            path = os.path.join(run, "ir", f"{net}.voltage.csv")
            progress(f"reading {net} of {arguments.level} from {path}")
            rail = read_rail(path, net, arguments.supply, ground)
            worst = int(np.argmax(rail["drops"]))
            progress(f"{net}: {len(rail['drops'])} pins, worst drop {rail['drops'][worst]:.3f} % "
                     f"({rail['drops'][worst] * arguments.supply * 10.0:.2f} mV) at {rail['names'][worst]} "
                     f"({rail['x'][worst]:.3f}, {rail['y'][worst]:.3f}), mean {rail['drops'].mean():.3f} %")
            rails.append(rail)

        # Read the die and macro outlines
        sizes = read_lef_sizes(arguments.lef)
        if sizes:
            progress(f"macro sizes of {', '.join(f'{name} {size[0]:g} x {size[1]:g}' for name, size in sorted(sizes.items()))}")
        progress(f"reading the layout from {arguments.layout}")
        die, macros = read_def(arguments.layout, arguments.level, sizes)
        progress(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} macros outlined")

        # Check that the pins lie on this die
        for rail in rails:
            outside = ((rail["x"] < die[0] - 1) | (rail["x"] > die[2] + 1) |
                       (rail["y"] < die[1] - 1) | (rail["y"] > die[3] + 1)).sum()
            if outside:
                raise MapError(f"{outside} pins of {rail['rail']} lie outside the die of {arguments.layout}, "
                               f"which is not the layout of this run")
            in_macros = 0
            for macro in macros:
                in_macros += int(((rail["x"] >= macro[2]) & (rail["x"] <= macro[4]) &
                                  (rail["y"] >= macro[3]) & (rail["y"] <= macro[5])).sum())
            if in_macros:
                progress(f"{rail['rail']}: {in_macros} pins lie inside macro outlines and are left out of the map")

        # Plan the picture
        die_width = die[2] - die[0]
        die_height = die[3] - die[1]
        arrange = arguments.arrange
        if arrange == "auto":
            arrange = "stacked" if die_width >= 2 * die_height else "side"
        unit = 2 if arguments.width >= 1000 else 1
        canvas = Canvas(arguments.width, 10, unit)
        line = LINE_ADVANCE * unit
        margin = 10 * unit
        gap = 12 * unit
        columns = 1 if arrange == "stacked" else len(rails)
        panel_width = (arguments.width - 2 * margin - 2 * unit - (columns - 1) * gap) // columns
        panel_height = int(round(panel_width * die_height / die_width))
        if panel_width < 50 or panel_height < 20:
            raise MapError(f"--width {arguments.width} leaves a map of only {panel_width} x {panel_height} pixels")
        titles = [rail_title(rail, arguments.supply, canvas, panel_width) for rail in rails]
        title_lines = max(len(title) for title in titles)
        block_height = title_lines * line + 8 * unit + panel_height + 2 * unit
        header_height = 2 * line + gap
        scale_height = 4 * line + 25 * unit
        if arrange == "stacked":
            maps_height = len(rails) * block_height + (len(rails) - 1) * gap
        else:
            maps_height = block_height
        height = margin + header_height + maps_height + gap + scale_height + margin
        canvas = Canvas(arguments.width, height, unit)

        # Write the header
        usable = arguments.width - 2 * margin
        canvas.text(margin, margin, fit_text(canvas, f"{arguments.level} static IR drop at the power virus load", usable))
        canvas.text(margin, margin + line, fit_text(canvas, f"run {run}", usable))

        # Draw the maps
        for index, rail in enumerate(rails):
            if arrange == "stacked":
                left = margin + unit
                top = margin + header_height + index * (block_height + gap)
            else:
                left = margin + unit + index * (panel_width + gap)
                top = margin + header_height
            for number, text in enumerate(titles[index]):
                canvas.text(left, top + number * line, text)
            map_top = top + title_lines * line + 8 * unit + unit
            progress(f"drawing {rail['rail']} on {panel_width} x {panel_height} pixels, {die_width / panel_width:.3f} um a pixel")
            covered, empty = draw_map(canvas, left, map_top, panel_width, panel_height, die, macros, rail,
                                      arguments.scale_max, arguments.fill)
            progress(f"{rail['rail']}: {covered} pixels hold pins, {empty} pixels outside the macros hold none and are drawn empty")

        # Draw the color scale
        length = int(min(usable - 8 * CHARACTER_ADVANCE * unit, 0.6 * arguments.width))
        scale_top = margin + header_height + maps_height + gap
        draw_scale(canvas, (arguments.width - length) // 2, scale_top, length, arguments.scale_max, arguments.supply, rails)

        # Write the picture
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        size = write_png(arguments.out, canvas.pixels, ramp_palette())
        progress(f"wrote {arguments.out}, {arguments.width} x {height} pixels, {size / 1024:.0f} kB, "
                 f"in {time.time() - start:.1f} s")
    except MapError as error:
        print(f"ir_map: FAIL, {error}", flush=True)
        return 1
    except UnicodeDecodeError:
        print("ir_map: FAIL, an input file is not text", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
