#!/usr/bin/env python3
"""Compare a respun block's timing views with the released ones at the arcs that the top's hold rests on.

For each corner given as RELEASED:RESPUN, reads both Liberty views and compares, pin by pin:
  - input hold: the hold_rising constraint tables (rise and fall) of every input against its clock;
  - minimum clock-to-output: the least of the rising_edge delay tables (cell_rise and cell_fall) of
    every output, at the released tables' index points.
It fails if a pin or an arc of the released view is missing from the respun one, if a table is unreadable,
or if any value at the released index points differs by more than the bound (5 ps by default). It also fails on a view with no such arc
at all, so that an unreadable file is never a pass.

    compare_views.py --bound 5 --corner SS=REL_SS.lib:NEW_SS.lib --corner FF=REL_FF.lib:NEW_FF.lib
"""

import argparse
import re
import sys


def fail(message):
    print(f"views: FAIL, {message}")
    sys.exit(1)


def groups(text, start=0, end=None):
    """Yield (head, args, body_start, body_end) of the groups directly inside text[start:end]."""
    end = len(text) if end is None else end
    position = start
    pattern = re.compile(r'([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced braces after {match.group(1)}({match.group(2)})")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(rf'\b{name}\s*:\s*"?([^";\n]+)"?\s*;', text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def index(text, name):
    match = re.search(rf'\b{name}\s*\(\s*"([^"]*)"\s*\)', text)
    return numbers(match.group(1)) if match else None


def table(text, template):
    """Return (index_1, index_2, rows) of a table, its indices from the table or else its template."""
    match = re.search(r'values\s*\((.*?)\)\s*;', text, re.S)
    if not match:
        return None
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', match.group(1))]
    first = index(text, "index_1") or template.get("index_1")
    second = index(text, "index_2") or template.get("index_2")
    if len(rows) == 1 and first and not second and len(rows[0]) == len(first):
        return (first, [0.0], [[value] for value in rows[0]])
    if not first or not second or len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        return None
    return (first, second, rows)


def interpolate(axis, value):
    """Return the two neighbouring positions on an axis and the weight of the second."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    weight = (value - axis[lower]) / (axis[upper] - axis[lower])
    return lower, upper, weight


def evaluate(values, x, y):
    first, second, rows = values
    i0, i1, wx = interpolate(first, x)
    j0, j1, wy = interpolate(second, y)
    low = rows[i0][j0] * (1 - wy) + rows[i0][j1] * wy
    high = rows[i1][j0] * (1 - wy) + rows[i1][j1] * wy
    return low * (1 - wx) + high * wx


def read_view(path):
    """Return {pin: {"hold": {kind: [tables]}, "delay": {kind: [tables]}}} of a Liberty view."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    arcs = {}
    templates = {}
    cells = [g for g in groups(text) if g[0] == "library"]
    if not cells:
        fail(f"no library in {path}")
    _, _, library_start, library_end = cells[0]
    for head, name, cell_start, cell_end in groups(text, library_start, library_end):
        if head == "lu_table_template":
            body = text[cell_start:cell_end]
            templates[name] = {"index_1": index(body, "index_1"), "index_2": index(body, "index_2")}
        if head != "cell":
            continue
        pins = []
        for pin_head, pin, pin_start, pin_end in groups(text, cell_start, cell_end):
            if pin_head == "pin":
                pins.append((pin, pin_start, pin_end))
            elif pin_head == "bus":
                pins.extend((name, start, end) for head, name, start, end in groups(text, pin_start, pin_end)
                            if head == "pin")
        for pin, pin_start, pin_end in pins:
            for timing_head, _, timing_start, timing_end in groups(text, pin_start, pin_end):
                if timing_head != "timing":
                    continue
                body = text[timing_start:timing_end]
                kind = attribute(body, "timing_type")
                if kind == "hold_rising":
                    section, names = "hold", ("rise_constraint", "fall_constraint")
                elif kind == "rising_edge":
                    section, names = "delay", ("cell_rise", "cell_fall")
                else:
                    continue
                for table_head, template, table_start, table_end in groups(text, timing_start, timing_end):
                    if table_head in names:
                        values = table(text[table_start:table_end], templates.get(template, {}))
                        if values is None:
                            fail(f"{path}: pin {pin} has a {table_head} table without values")
                        arcs.setdefault(pin, {}).setdefault(section, {}).setdefault(table_head, []).append(values)
    if not arcs:
        fail(f"{path} holds no hold or clock-to-output arc")
    return arcs


def grid(values):
    first, second, _ = values
    return [(x, y) for x in first for y in second]


def changes(old_tables, new_tables, least):
    """Yield new less old at the released tables' index points; for clock-to-output the least arc of each."""
    if least:
        points = grid(old_tables[0])
        for x, y in points:
            old = min(evaluate(values, x, y) for values in old_tables)
            new = min(evaluate(values, x, y) for values in new_tables)
            yield new - old
    else:
        for old, new in zip(old_tables, new_tables):
            for x, y in grid(old):
                yield evaluate(new, x, y) - evaluate(old, x, y)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--corner", action="append", required=True, help="NAME=RELEASED.lib:RESPUN.lib")
    parser.add_argument("--bound", type=float, default=5.0, help="largest difference allowed, in the views' time unit")
    args = parser.parse_args()

    worst_overall = 0.0
    for item in args.corner:
        match = re.match(r"^(\w+)=([^:]+):(.+)$", item)
        if not match:
            fail(f"unreadable corner {item!r}")
        corner, released_path, respun_path = match.groups()
        released = read_view(released_path)
        respun = read_view(respun_path)
        counts = {"hold": 0, "delay": 0}
        worst = {"hold": (0.0, ""), "delay": (0.0, "")}
        for pin, sections in sorted(released.items()):
            for section, kinds in sections.items():
                for kind, tables in kinds.items():
                    other = respun.get(pin, {}).get(section, {}).get(kind)
                    if not other:
                        fail(f"{corner}: pin {pin} has no {kind} arc in the respun view")
                    if section == "hold" and len(other) != len(tables):
                        fail(f"{corner}: pin {pin} has {len(other)} {kind} tables, released {len(tables)}")
                    for difference in changes(tables, other, section == "delay"):
                        if abs(difference) > abs(worst[section][0]):
                            worst[section] = (difference, f"{pin} {kind}")
                    counts[section] += 1
        if counts["hold"] == 0 or counts["delay"] == 0:
            fail(f"{corner}: the released view has {counts['hold']} hold and {counts['delay']} clock-to-output arcs")
        for section, label in (("hold", "input hold"), ("delay", "least clock-to-output")):
            difference, where = worst[section]
            print(f"views: {corner} {label}: {counts[section]} arcs, largest change {difference:+.2f} ps at {where}")
            worst_overall = max(worst_overall, abs(difference))
            if abs(difference) > args.bound:
                fail(f"{corner} {label} changes by {difference:+.2f} ps at {where}, over {args.bound} ps")
    print(f"views: PASS, every arc within {args.bound} ps (largest change {worst_overall:.2f} ps)")


if __name__ == "__main__":
    main()
