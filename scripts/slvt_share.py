#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class CheckError(Exception):
    pass


def read_def_masters(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not header:
        raise CheckError(f"{path}: no COMPONENTS section")
    end = text.find("END COMPONENTS", header.end())
    if end < 0:
        raise CheckError(f"{path}: COMPONENTS section has no end")
    body = re.sub(r"#[^\n]*", "", text[header.end():end])
    masters = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise CheckError(f"{path}: unreadable component: {statement.strip()[:80]}")
        masters.append(match.group(2))
    if len(masters) != int(header.group(1)):
        raise CheckError(f"{path}: COMPONENTS gives {header.group(1)} cells, the section lists {len(masters)}")
    return masters


def read_netlist_masters(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {match.group(1): match.group(2)
               for match in re.finditer(r"\bmodule\s+([^\s(;]+)\s*(?:\([^)]*\))?\s*;(.*?)\bendmodule\b", text, re.S)}
    if top is None and len(modules) == 1:
        top = next(iter(modules))
    if top not in modules:
        raise CheckError(f"{path}: no module {top or 'given'} among {len(modules)} modules")
    masters = []
    for statement in modules[top].split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\(", statement)
        if not match:
            raise CheckError(f"{path}: unreadable statement: {statement[:80]}")
        masters.append(match.group(1))
    return masters


def read_masters(path, top):
    if path.endswith(".def"):
        return read_def_masters(path)
    if path.endswith(".v"):
        return read_netlist_masters(path, top)
    raise CheckError(f"{path}: neither a DEF nor a Verilog netlist")


def count_level(path, top):
    counts = collections.Counter()
    others = collections.Counter()
    for master in read_masters(path, top):
        if PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
            continue
        match = KIT_CELL.search(master)
        if match:
            if match.group(1) not in FLAVOURS:
                raise CheckError(f"{path}: cell {master} has an unknown threshold flavour")
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            others[master] += 1
    return counts, others


def main():
    parser = argparse.ArgumentParser(description="Counts cells by threshold flavour and fails above the SLVT limit.")
    parser.add_argument("--design", required=True, help="DEF or netlist of the level")
    parser.add_argument("--top", help="module of a netlist that holds several")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="hardened block whose cells count once for each instance")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        # Read the blocks
        blocks = {}
        for entry in arguments.block:
            if "=" not in entry:
                raise CheckError(f"--block {entry}: expected MASTER=FILE")
            master, path = entry.split("=", 1)
            print(f"slvt: reading block {master} from {path}", flush=True)
            blocks[master], block_others = count_level(path, master)
            if block_others:
                print(f"slvt: {master} holds other masters: {dict(block_others)}", flush=True)

        # Read the level
        print(f"slvt: reading {arguments.design}", flush=True)
        total, others = count_level(arguments.design, arguments.top)

        # Add each block instance
        for master in blocks:
            instances = others.pop(master, 0)
            if instances == 0:
                raise CheckError(f"{arguments.design}: no instance of block {master}")
            print(f"slvt: {instances} instances of {master}, {sum(blocks[master][flavour] for flavour in FLAVOURS.values())} cells each", flush=True)
            for flavour, count in blocks[master].items():
                total[flavour] += count * instances
        for master, count in sorted(others.items()):
            print(f"slvt: {count} x {master} is not a kit cell and is left out", flush=True)
    except (CheckError, OSError) as error:
        print(f"slvt: FAIL, {error}")
        return 1

    # Judge the share
    cells = sum(total[flavour] for flavour in FLAVOURS.values())
    if cells == 0:
        print("slvt: FAIL, no kit cells found")
        return 1
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"slvt: {flavour:4} {total[flavour]:8d} cells, {100.0 * total[flavour] / cells:6.2f}%")
    print(f"slvt: {total['physical']} fill, tap and decap cells left out")
    share = 100.0 * total["SLVT"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"slvt: {verdict}, SLVT share {share:.2f}% of {cells} cells (at most {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
