#!/usr/bin/env python3
# Cell counts of both levels

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
BLOCKS = {"fakeram_256x128": "SRAMs", "twe_lane": "lanes"}


def fail(message):
    print(f"cells: FAIL, {message}", flush=True)
    sys.exit(1)


# Count the cell instances of a netlist by kind
def netlist_counts(path):
    counts = Counter()
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        match = CELL.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        counts[kind(match.group(1))] += 1
    return counts


# Count the components of a DEF by kind
def def_counts(path):
    counts = Counter()
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                counts[kind(fields[2])] += 1
    return counts


def kind(master):
    if master in BLOCKS:
        return BLOCKS[master]
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    return "cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", nargs=3, metavar=("SYNTH", "PLACED", "ROUTED"), required=True)
    parser.add_argument("--top", nargs=3, metavar=("SYNTH", "PLACED", "ROUTED"), required=True)
    parser.add_argument("--lanes", type=int, default=8)
    arguments = parser.parse_args()

    # Count each level at each stage
    rows = []
    table = {}
    for level, (synth, placed, routed) in (("twe_lane", arguments.lane), ("holm_twe", arguments.top)):
        print(f"cells: counting {level}", flush=True)
        table[level] = {"synthesized": netlist_counts(synth), "placed": def_counts(placed), "routed": def_counts(routed)}
        for stage, counts in table[level].items():
            if counts["cells"] == 0:
                fail(f"no cells found in the {stage} {level}")
            rows.append((level, stage, counts["cells"], counts["taps"], counts["SRAMs"], counts["lanes"]))

    # Add the strip, each lane counted at its routed size
    lane = table["twe_lane"]
    top = table["holm_twe"]
    if top["routed"]["lanes"] != arguments.lanes:
        fail(f"the routed top holds {top['routed']['lanes']} lanes, not {arguments.lanes}")
    for stage in ("placed", "routed"):
        rows.append(("strip", stage, top[stage]["cells"] + arguments.lanes * lane[stage]["cells"],
                     top[stage]["taps"] + arguments.lanes * lane[stage]["taps"], top[stage]["SRAMs"], 0))

    print(f"{'level':10} {'stage':12} {'cells':>8} {'taps':>7} {'SRAMs':>6} {'lanes':>6}")
    for level, stage, cells, taps, srams, lanes in rows:
        print(f"{level:10} {stage:12} {cells:8d} {taps:7d} {srams:6d} {lanes:6d}")
    print("cells: PASS, counts written", flush=True)


if __name__ == "__main__":
    main()
