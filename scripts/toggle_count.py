#!/usr/bin/env python3
# Net toggles in a dumped window

import argparse
import os
import re
import sys

WINDOW = re.compile(r"^window: tiles \d+ to \d+, (\d+) tiles, (\d+) cycles of ([0-9.]+) ns, from ([0-9.]+) ns to ([0-9.]+) ns")
UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}
LANE_SCOPE = re.compile(r"^u_lane\d+$")
CLOCK_NAME = re.compile(r"(^|_)g?clk$", re.IGNORECASE)
NOT_NETS = {"integer", "real", "realtime", "time", "parameter", "event", "string"}
PORT = re.compile(r"\b(input|output|inout)\b")


class ToggleError(Exception):
    pass


# Source reading
def read_list(path):
    files = []
    folder = os.path.dirname(path)
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0].strip()
            if not line or line.startswith(("-", "+")):
                continue
            files.append(line if os.path.exists(line) else os.path.join(folder, line))
    return files


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(text):
    items = []
    depth = 0
    item = ""
    for character in text + ",":
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append(item.strip())
            item = ""
        else:
            item += character
    return items


def own_net_ports(connections):
    """Ports tied to an expression or left open, which are nets of their own rather than a parent's net or slice."""
    ports = set()
    for item in split_top(connections):
        match = re.match(r"\.(\w+)\s*\((.*)\)$", item, flags=re.S)
        if not match:
            continue
        expression = re.sub(r"\[[^\]]*\]", "", match.group(2))
        if not expression.strip() or re.search(r"[|&~!^?<>=*/%+()-]", expression):
            ports.add(match.group(1))
    return ports


def matching_parenthesis(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ToggleError("unbalanced parentheses in an instance")


def read_modules(sources):
    """Ports and instances of every module, from ANSI headers and named connections."""
    texts = []
    for path in sources:
        if not os.path.isfile(path):
            raise ToggleError(f"missing source {path}")
        with open(path) as handle:
            texts.append(strip_comments(handle.read()))
    bodies = {}
    for text in texts:
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[match.group(1)] = match.group(2)
    if not bodies:
        raise ToggleError("no module found in the sources")
    modules = {}
    for name, body in bodies.items():
        header = re.match(r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", body, flags=re.S)
        ports = set()
        if header and PORT.search(header.group(1)):
            ports = {re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))[-1]
                     for item in split_top(header.group(1)) if re.search(r"[A-Za-z_]", item)}
        instances = {}
        for match in re.finditer(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", body):
            if match.group(1) in bodies and match.group(2) not in instances:
                end = matching_parenthesis(body, match.end() - 1)
                instances[match.group(2)] = (match.group(1), own_net_ports(body[match.end():end]))
        modules[name] = (ports, instances)
    return modules


# Dump reading
def read_window(path):
    window = None
    passed = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("BENCH FAIL"):
                raise ToggleError(f"the bench run in {path} failed")
            if line.startswith("BENCH PASS"):
                passed = True
            match = WINDOW.match(line)
            if match:
                window = match
    if not passed:
        raise ToggleError(f"the bench run in {path} did not end with BENCH PASS")
    if window is None:
        raise ToggleError(f"no window line in {path}")
    tiles, cycles = int(window.group(1)), int(window.group(2))
    period, start, end = (float(window.group(i)) for i in (3, 4, 5))
    return tiles, cycles, period, start, end


def read_header(lines, modules, top, macros):
    """Declarations of each code, and the line after the header."""
    scopes = []
    declarations = {}
    widths = {}
    timescale = None
    number = 0
    while number < len(lines):
        words = lines[number].split()
        number += 1
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += lines[number].split()
                number += 1
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words[1:words.index("$end")]))
            if not match:
                raise ToggleError(f"unreadable timescale {' '.join(words)}")
            timescale = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            if len(words) < 4:
                raise ToggleError(f"line {number}: unreadable scope")
            scopes.append([words[2], None, set(), None])
        elif words[0] == "$upscope":
            if not scopes:
                raise ToggleError(f"line {number}: $upscope without a scope")
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6 or not scopes or not words[2].isdigit():
                raise ToggleError(f"line {number}: unreadable variable")
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            place_scopes(scopes, modules, top, macros)
            base = name.split("[")[0]
            inside = scopes[-1][3]
            port = base in scopes[-1][2] or (inside is not None and base not in inside)
            path = tuple(scope[0] for scope in scopes)
            if code in widths and widths[code] != width:
                raise ToggleError(f"line {number}: code {code} declared with widths {widths[code]} and {width}")
            widths[code] = width
            declarations.setdefault(code, []).append((path, name, kind, port))
        elif words[0] == "$enddefinitions":
            if timescale is None:
                raise ToggleError("the dump has no timescale")
            return declarations, widths, timescale, number
    raise ToggleError("the dump has no $enddefinitions")


def place_scopes(scopes, modules, top, macros):
    """Module of each open scope, its ports that repeat a parent's net, and what of a macro counts.

    A scope that is no instance is a generate block of its parent's module. Inside a macro only the
    ports tied to an expression count, because every other pin repeats a net of the parent.
    """
    if scopes[-1][1] is not None:
        return
    if all(scope[1] is None for scope in scopes):
        for scope in scopes[:-1]:
            scope[1] = ""
        scopes[-1][1] = top
        return
    for index, scope in enumerate(scopes):
        if scope[1] is not None:
            continue
        parent = scopes[index - 1]
        if not parent[1]:
            raise ToggleError(f"variables outside the dumped design, in scope {scope[0]}")
        instance = modules[parent[1]][1].get(scope[0])
        if instance and instance[0] in modules:
            scope[1] = instance[0]
            scope[2] = modules[instance[0]][0] - instance[1]
            if parent[3] is not None:
                scope[3] = set()
            elif instance[0] in macros:
                scope[3] = set(instance[1])
        else:
            scope[1] = parent[1]
            scope[3] = None if parent[3] is None else set()


def classify(declarations):
    """Codes counted in lanes and elsewhere, and the codes left out as clocks."""
    lanes, elsewhere, clocks = set(), set(), set()
    for code, places in declarations.items():
        if any(CLOCK_NAME.search(name) for _, name, _, _ in places):
            clocks.add(code)
            continue
        counted = [path for path, _, kind, port in places if not port and kind not in NOT_NETS]
        if not counted:
            continue
        shallowest = min(counted, key=len)
        if any(LANE_SCOPE.match(scope) for scope in shallowest):
            lanes.add(code)
        else:
            elsewhere.add(code)
    return lanes, elsewhere, clocks


def full_value(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xzXZ" else "0"
    return fill * (width - len(value)) + value


def changed_bits(old, new):
    if old is None:
        return 0
    try:
        return bin(int(old, 2) ^ int(new, 2)).count("1")
    except ValueError:
        return sum(1 for a, b in zip(old, new) if a != b)


def count(lines, first, widths, counted, timescale):
    """Bit changes from the $dumpvars section to $dumpoff, and the window's times in ns."""
    values = {}
    toggles = {}
    time = None
    start = None
    section = None
    for number in range(first, len(lines)):
        line = lines[number].strip()
        if not line:
            continue
        head = line[0]
        if head == "#":
            try:
                time = int(line[1:])
            except ValueError:
                raise ToggleError(f"line {number + 1}: unreadable time {line}")
            continue
        if head == "$":
            word = line.split()[0]
            if word == "$dumpvars":
                if start is not None:
                    raise ToggleError(f"line {number + 1}: a second $dumpvars")
                start = time
                section = "initial"
            elif word == "$dumpoff":
                if start is None:
                    raise ToggleError(f"line {number + 1}: $dumpoff before $dumpvars")
                return toggles, start * timescale / 1e6, time * timescale / 1e6
            elif word == "$end":
                section = None
            elif word not in ("$dumpall", "$dumpon", "$comment"):
                raise ToggleError(f"line {number + 1}: unexpected {word}")
            continue
        if start is None:
            raise ToggleError(f"line {number + 1}: value change before $dumpvars")
        if head in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                raise ToggleError(f"line {number + 1}: unreadable value change {line[:40]}")
            if head in "rR":
                continue
            value, code = parts[0][1:].lower(), parts[1]
        elif head in "01xzXZ":
            value, code = head.lower(), line[1:].strip()
        else:
            raise ToggleError(f"line {number + 1}: unreadable value change {line[:40]}")
        if code not in widths:
            raise ToggleError(f"line {number + 1}: undeclared code {code}")
        if code not in counted:
            continue
        value = full_value(value, widths[code])
        if section != "initial":
            toggles[code] = toggles.get(code, 0) + changed_bits(values.get(code), value)
        values[code] = value
    raise ToggleError("the dump ends without $dumpoff, so the window was never closed")


def number_text(value):
    return f"{value:.0f}" if abs(value - round(value)) < 0.05 else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Counts net bit toggles in the window of a dump, in the lanes and elsewhere.")
    parser.add_argument("--vcd", required=True, help="value change dump of the window")
    parser.add_argument("--log", required=True, help="bench log with the window line")
    parser.add_argument("--top", default="holm_twe", help="module of the dumped scope")
    parser.add_argument("-f", dest="lists", action="append", default=[], help="file list of the design")
    parser.add_argument("--source", action="append", default=[], help="more design or model source")
    parser.add_argument("--macro", action="append", default=[], help="module whose inside is no net, such as an SRAM")
    arguments = parser.parse_args()

    try:
        # Read the window and the design's ports
        tiles, cycles, period, start_ns, end_ns = read_window(arguments.log)
        print(f"toggles: window of {tiles} tiles, {cycles} cycles, from {start_ns:.3f} ns to {end_ns:.3f} ns")
        sources = [path for name in arguments.lists for path in read_list(name)] + arguments.source
        modules = read_modules(sources)
        if arguments.top not in modules:
            raise ToggleError(f"module {arguments.top} is not in the sources")

        # Read the dump
        if not os.path.isfile(arguments.vcd):
            raise ToggleError(f"missing dump {arguments.vcd}")
        with open(arguments.vcd) as handle:
            lines = handle.read().splitlines()
        if not lines:
            raise ToggleError(f"empty dump {arguments.vcd}")
        print(f"toggles: reading {arguments.vcd}, {len(lines)} lines")
        declarations, widths, timescale, first = read_header(lines, modules, arguments.top, set(arguments.macro))
        lanes, elsewhere, clocks = classify(declarations)
        lane_bits = sum(widths[code] for code in lanes)
        other_bits = sum(widths[code] for code in elsewhere)
        print(f"toggles: {lane_bits} net bits in lanes, {other_bits} elsewhere, "
              f"{sum(widths[code] for code in clocks)} clock bits left out")
        if lane_bits == 0 or other_bits == 0:
            raise ToggleError("no nets in lanes or no nets elsewhere")

        # Count the window
        toggles, dump_start, dump_end = count(lines, first, widths, lanes | elsewhere, timescale)
        if dump_end <= dump_start or cycles <= 0 or tiles <= 0:
            raise ToggleError(f"the window holds no cycles: {cycles} cycles and {tiles} tiles in the log, "
                              f"{dump_end - dump_start:.3f} ns in the dump")
        if abs(dump_start - start_ns) > 0.0015 or abs(dump_end - end_ns) > 0.0015:
            raise ToggleError(f"the dump runs from {dump_start:.3f} ns to {dump_end:.3f} ns, the log's window "
                              f"from {start_ns:.3f} ns to {end_ns:.3f} ns")
        dumped_cycles = (dump_end - dump_start) / period
        if round(dumped_cycles) != cycles:
            raise ToggleError(f"the dump holds {dumped_cycles:.2f} cycles, the log's window {cycles}")
    except (OSError, ToggleError, UnicodeDecodeError) as error:
        print(f"toggles: FAIL, {error}")
        return 1

    # Report per cycle
    in_lanes = sum(toggles.get(code, 0) for code in lanes) / cycles
    other = sum(toggles.get(code, 0) for code in elsewhere) / cycles
    in_lanes, other = round(in_lanes), round(other)
    print(f"toggles: PASS, {number_text(cycles / tiles)} cycles a tile, {in_lanes + other} toggles a cycle, "
          f"{in_lanes} in lanes, {other} elsewhere")
    return 0


if __name__ == "__main__":
    sys.exit(main())
