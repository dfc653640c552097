#!/usr/bin/env python3
# Power-virus vectors check

import argparse
import os
import re
import sys


class CheckError(Exception):
    pass


WINDOW_LINE = re.compile(r"^(power_virus_from_ns|power_virus_to_ns) (\d+)$")
HEADER_ITEM = re.compile(r"^\((TIMESCALE|DURATION) ([^)]*)\)$")


def read_window(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    window = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = WINDOW_LINE.match(line)
            if not match:
                raise CheckError(f"{path} line {number}: unreadable: {line}")
            if match.group(1) in window:
                raise CheckError(f"{path} gives {match.group(1)} twice")
            window[match.group(1)] = int(match.group(2))
    for name in ("power_virus_from_ns", "power_virus_to_ns"):
        if name not in window:
            raise CheckError(f"{path} has no {name}")
    start, end = window["power_virus_from_ns"], window["power_virus_to_ns"]
    if start >= end:
        raise CheckError(f"{path} gives an empty window, {start} ns to {end} ns")
    return start, end


def check_saif(path, length_ps):
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(INSTANCE"):
                break
            match = HEADER_ITEM.match(line)
            if match:
                header[match.group(1)] = match.group(2).strip()
            if number > 100:
                break
    if header.get("TIMESCALE") != "1 ps":
        raise CheckError(f"{path} has timescale {header.get('TIMESCALE', 'none')}, 1 ps expected")
    if header.get("DURATION") != str(length_ps):
        raise CheckError(f"{path} lasts {header.get('DURATION', 'no duration')} ps, the window {length_ps} ps")
    print(f"vectors: {path} covers {length_ps} ps", flush=True)


def check_vcd(path, start_ps, end_ps):
    timescale = None
    variables = 0
    definitions_end = False
    first_time = None
    last_time = None
    with open(path) as handle:
        text = ""
        for line in handle:
            if definitions_end:
                if line.startswith("#"):
                    try:
                        time = int(line[1:])
                    except ValueError:
                        raise CheckError(f"{path}: unreadable time stamp {line.strip()}")
                    if first_time is None:
                        first_time = time
                    last_time = time
                continue
            text += line
            if "$enddefinitions" in line:
                definitions_end = True
                timescale = re.search(r"\$timescale\s+(\S+\s*\S*?)\s*\$end", text)
                variables = len(re.findall(r"\$var\s", text))
                text = ""
    if not definitions_end:
        raise CheckError(f"{path} has no end of definitions")
    if timescale is None or timescale.group(1).replace(" ", "") != "1ps":
        raise CheckError(f"{path} has no timescale of 1 ps")
    if variables == 0:
        raise CheckError(f"{path} dumps no signal")
    if first_time is None:
        raise CheckError(f"{path} has no time stamp")
    if first_time > start_ps or last_time < end_ps:
        raise CheckError(f"{path} runs from {first_time} ps to {last_time} ps, the window from {start_ps} ps to {end_ps} ps")
    print(f"vectors: {path} dumps {variables} signals from {first_time} ps to {last_time} ps", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Checks the power-virus vectors against their window.")
    parser.add_argument("--folder", required=True, help="folder of the vectors")
    parser.add_argument("files", nargs="+", help="files that the folder must hold, window.txt among them")
    arguments = parser.parse_args()

    try:
        # Read the window
        start, end = read_window(os.path.join(arguments.folder, "window.txt"))
        print(f"vectors: window from {start} ns to {end} ns", flush=True)

        # Check every file
        for name in arguments.files:
            path = os.path.join(arguments.folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{path} is missing or empty")
            if name.endswith(".saif"):
                check_saif(path, (end - start) * 1000)
            elif name.endswith(".vcd"):
                check_vcd(path, start * 1000, end * 1000)
            print(f"vectors: {path}, {os.path.getsize(path)} bytes", flush=True)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"vectors: FAIL, {error}")
        return 1

    print(f"vectors: PASS, {len(arguments.files)} files cover {start} ns to {end} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
