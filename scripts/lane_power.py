#!/usr/bin/env python3
"""Break a level's power down by the cause of each cell.

Reads the routed netlist (final.v), the cell LEFs for pin directions and a table of power by
instance (power/instances.tsv of a sign-off run, or one written by the flow's own power report),
and sums power and cell count into these groups:

  clock network         buffers, inverters and clock gates in the fan-out of the clock ports
  registers             flip-flops
  hold, scan links      hold repair cells whose chain ends only on scan inputs (SI) or scan outputs
  hold, inputs          hold repair cells whose chain starts at an input port
  hold, other paths     the remaining hold repair cells
  repair buffers        port buffers and the buffers and inverters of slew, load and setup repair
  logic                 every other cell

Fill, tap and edge cells draw nothing and are counted apart. The script stops on an instance of
the table that the netlist lacks, a cell of the netlist that the table lacks, a pin whose
direction is unknown, or a total that differs from the table's by more than 0.1%.

    lane_power.py --netlist final.v --lef L.lef ... --instances instances.tsv [--csv OUT] [--title T]
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

GROUPS = ["clock network", "registers", "hold, scan links", "hold, inputs", "hold, other paths",
          "repair buffers", "logic"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
REPAIR_NAMES = re.compile(r"^(input|output|rebuffer|load_slew|max_length|split|wire|remap|scan_en_port|place|clone)\d*")


def fail(message):
    print(f"power breakdown: FAIL, {message}")
    sys.exit(1)


def read_lef_directions(paths):
    """Return {master: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_netlist(path):
    """Return ports {name: direction} and instances {name: (master, {pin: net})} of the first module."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(2)
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        match = re.match(r"^(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if not match:
            continue
        names = [name.strip() for name in match.group(5).split(",")]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign)\b", statement):
            continue
        match = pattern.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def classify(ports, instances, directions):
    drivers = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name, None)
        elif direction == "output":
            loads[name].append(("port", name, None))
    for name, (master, pins) in instances.items():
        if PHYSICAL.match(master) or master.startswith("TAPCELL"):
            continue
        if master not in directions:
            fail(f"no LEF for cell {master} of {name}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"pin {pin} of {master} has no direction in the LEFs")
            if direction == "OUTPUT":
                drivers[net] = ("inst", name, pin)
            else:
                loads[net].append(("inst", name, pin))

    def output_net(name):
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                return net
        return None

    def input_net(name):
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                return net
        return None

    group = {}

    # Clock network: walk from each clock port through buffers, inverters and clock gates
    clock_ports = [name for name in ports if ports[name] == "input" and re.match(r"^(clk|ring_clk)$", name)]
    front = list(clock_ports)
    seen = set(front)
    while front:
        net = front.pop()
        for kind, name, pin in loads.get(net, []):
            if kind != "inst":
                continue
            master = instances[name][0]
            clocked = BUFFER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK")
            if clocked and name not in group:
                group[name] = "clock network"
                out = output_net(name)
                if out and out not in seen:
                    seen.add(out)
                    front.append(out)

    def is_hold(name):
        return re.match(r"^hold\d+", name) is not None

    for name, (master, pins) in instances.items():
        if name in group or PHYSICAL.match(master) or master.startswith("TAPCELL"):
            continue
        if REGISTER.match(master) or CLOCK_GATE.match(master):
            group[name] = "registers" if REGISTER.match(master) else "clock network"
        elif is_hold(name):
            # Forward to the chain's end loads, and back to its source through buffers
            end_loads = []
            front = [name]
            visited = set()
            while front:
                current = front.pop()
                if current in visited:
                    continue
                visited.add(current)
                for kind, load, pin in loads.get(output_net(current), []):
                    if kind == "inst" and is_hold(load):
                        front.append(load)
                    else:
                        end_loads.append((kind, load, pin))
            source = input_net(name)
            for _ in range(64):
                driver = drivers.get(source)
                if driver is None or driver[0] == "port":
                    break
                master_of = instances[driver[1]][0]
                if not BUFFER.match(master_of):
                    break
                source = input_net(driver[1])
            driver = drivers.get(source)
            scan_end = all((kind == "inst" and pin == "SI") or (kind == "port" and load.startswith("scan_out"))
                           for kind, load, pin in end_loads) and end_loads
            if scan_end:
                group[name] = "hold, scan links"
            elif driver is not None and driver[0] == "port":
                group[name] = "hold, inputs"
            else:
                group[name] = "hold, other paths"
        elif BUFFER.match(master) and REPAIR_NAMES.match(name):
            group[name] = "repair buffers"
        else:
            group[name] = "logic"
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    group = classify(ports, instances, directions)

    power = defaultdict(float)
    count = defaultdict(int)
    table_total = 0.0
    listed = set()
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                fail(f"{args.instances} has no column {field}")
        for row in reader:
            name = row["instance"]
            try:
                watts = float(row["total_w"])
            except ValueError:
                fail(f"unparsed power {row['total_w']!r} of {name}")
            table_total += watts
            listed.add(name)
            if name not in instances:
                fail(f"instance {name} of the power table is not in the netlist")
            master = instances[name][0]
            if name not in group:
                if watts != 0.0:
                    fail(f"physical cell {name} ({master}) draws {watts} W")
                count["physical cells"] += 1
                continue
            power[group[name]] += watts
            count[group[name]] += 1
    missing = [name for name in group if name not in listed]
    if missing:
        fail(f"{len(missing)} cells of the netlist are not in the power table, {missing[0]} first")
    total = sum(power.values())
    if table_total <= 0 or abs(total - table_total) > 1e-3 * table_total:
        fail(f"groups sum to {total * 1e3:.4f} mW against the table's {table_total * 1e3:.4f} mW")

    rows = [(name, count[name], power[name] * 1e3) for name in GROUPS]
    if args.title:
        print(f"power breakdown: {args.title}")
    print(f"{'group':<20} {'cells':>7} {'mW':>8} {'share':>7}")
    for name, cells, milliwatts in rows:
        print(f"{name:<20} {cells:>7} {milliwatts:>8.3f} {100 * milliwatts / (total * 1e3):>6.1f}%")
    print(f"{'total':<20} {sum(c for _, c, _ in rows):>7} {total * 1e3:>8.3f}")
    print(f"physical cells (no power): {count['physical cells']}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "cells", "mw"])
            for name, cells, milliwatts in rows:
                writer.writerow([name, cells, f"{milliwatts:.4f}"])
            writer.writerow(["total", sum(c for _, c, _ in rows), f"{total * 1e3:.4f}"])
    print(f"power breakdown: PASS, {total * 1e3:.3f} mW in {len(GROUPS)} groups")


if __name__ == "__main__":
    main()
