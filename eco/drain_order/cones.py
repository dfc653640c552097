#!/usr/bin/env python3
# Register cones of the drain_order ECO

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

PREFIX = "eco_drain_order_"
NEW_REGISTER = "u_drain.u_arbiter.oldest_bank"


def fail(message):
    print(f"cones: FAIL: {message}")
    sys.exit(1)


# Read pin directions and block masters from LEF
def read_lef(paths):
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, blocks


# Read the names of the sequential cells from the kit's Liberty files
def read_sequential(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", stream.read(), re.M))
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: ports, bus widths and instances with their pin nets"""

    def __init__(self, path):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.parse(tokens(path))

    def parse(self, words):
        position = 0
        count = len(words)
        while position < count and words[position] != "module":
            position += 1
        while position < count and words[position] != ";":
            position += 1
        position += 1
        while position < count:
            word = words[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(words, position)
            elif word == "assign":
                fail("the netlist has an assign statement, which is not read")
            else:
                position = self.instance(words, position)

    def declaration(self, words, position):
        kind = words[position]
        position += 1
        bounds = None
        if words[position] == "[":
            bounds = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        while words[position] != ";":
            if words[position] != ",":
                name = plain_name(words[position])
                if bounds:
                    self.ranges[name] = bounds
                if kind != "wire":
                    self.ports[name] = kind
            position += 1
        return position + 1

    def instance(self, words, position):
        master = words[position]
        name = plain_name(words[position + 1])
        if words[position + 2] != "(":
            fail(f"unreadable instance {master} {name}")
        position += 3
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                fail(f"unreadable pin list of {name}")
            pin = words[position + 1]
            position += 3
            expression = []
            while words[position] != ")":
                expression.append(words[position])
                position += 1
            position += 1
            pins[pin] = self.bits(expression)
        self.instances[name] = (master, pins)
        return position + 2

    # Return the bits of a connection, the most significant first
    def bits(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            items, item = [], []
            for word in expression[1:-1]:
                if word == ",":
                    items.append(item)
                    item = []
                else:
                    item.append(word)
            items.append(item)
            return [bit for item in items for bit in self.bits(item)]
        if "'" in expression[0]:
            fail(f"constant {expression[0]} on a pin is not read")
        name = plain_name(expression[0])
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if len(expression) == 1:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        fail(f"unreadable connection {' '.join(expression)}")


# Name each pin bit of an instance, bus pins per bit as the LEF names them
def pin_bits(master, pin, width, directions):
    pins = directions.get(master)
    if pins is None:
        fail(f"no LEF pins for {master}")
    if pin in pins:
        if width != 1:
            fail(f"{master}/{pin} is one bit but gets {width}")
        return [pin]
    indices = sorted((int(match.group(1)) for name in pins
                      if (match := re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name))), reverse=True)
    if len(indices) != width:
        fail(f"{master}/{pin} has {len(indices)} bits in LEF but gets {width}")
    return [f"{pin}[{index}]" for index in indices]


class Graph:
    """Drivers and loads of each net bit"""

    def __init__(self, netlist, directions, blocks, sequential):
        self.netlist = netlist
        self.blocks = blocks
        self.sequential = sequential
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.connections = {}
        for name, (master, pins) in netlist.instances.items():
            connections = {}
            for pin, bits in pins.items():
                for bit_pin, net in zip(pin_bits(master, pin, len(bits), directions), bits):
                    direction = directions[master].get(bit_pin)
                    if direction is None:
                        fail(f"no direction for {master}/{bit_pin}")
                    connections[bit_pin] = net
                    if direction == "OUTPUT":
                        self.drivers[net].append((name, bit_pin))
                    else:
                        self.loads[net].append((name, bit_pin))
            self.connections[name] = connections
        for port, kind in netlist.ports.items():
            for net in self.port_bits(port):
                if kind == "input":
                    self.drivers[net].append((None, port))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                fail(f"net {net} has {len(drivers)} drivers")

    def port_bits(self, port):
        if port in self.netlist.ranges:
            high, low = self.netlist.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]

    def master(self, name):
        return self.netlist.instances[name][0]

    def is_register(self, name):
        master = self.master(name)
        return master in self.sequential and master not in self.blocks

    def is_logic(self, name):
        master = self.master(name)
        return master not in self.sequential and master not in self.blocks

    def driver(self, net):
        drivers = self.drivers.get(net)
        if not drivers:
            fail(f"net {net} has no driver")
        return drivers[0]

    # Return the logic cells and the boundary nets of the fan-in cone of some nets
    def fan_in(self, nets):
        cells, boundary = set(), set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            instance, pin = self.driver(net)
            if instance is None or not self.is_logic(instance):
                boundary.add(net)
                continue
            cells.add(instance)
            for other_pin, other_net in self.connections[instance].items():
                if (instance, other_pin) in self.loads[other_net]:
                    pending.append(other_net)
        return cells, boundary

    # Return the registers whose data pin a net reaches through logic
    def fan_out_registers(self, net):
        registers = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if self.is_logic(instance):
                    for other_pin, other_net in self.connections[instance].items():
                        if (instance, other_pin) in self.drivers[other_net]:
                            pending.append(other_net)
                elif self.is_register(instance) and pin == "D":
                    registers.add(instance)
        return registers


# Escape the brackets of a name as the database stores it
def database_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def tcl_word(text):
    return "{" + text + "}"


# Read the instance names and masters of the routed netlist
def read_routed_instances(path):
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                found[plain_name(match.group(2))] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist whose cones go in")
    parser.add_argument("--changed-from", help="netlist in which the changed registers are found, the same by default")
    parser.add_argument("--routed", required=True, help="netlist of the routed release")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the blocks")
    parser.add_argument("--output", required=True, help="Tcl file of changes")
    parser.add_argument("--registers", help="file to list the changed registers in")
    arguments = parser.parse_args()

    # Read the cells of the kit and the blocks
    lef_files = sorted(glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files += [os.path.join(arguments.platform, "lef", "fakeram_256x128.lef")] + arguments.lef
    directions, blocks = read_lef(lef_files)
    sequential = read_sequential(glob.glob(os.path.join(arguments.platform, "lib", "NLDM", "asap7sc7p5t_SEQ_*_SS_*.lib*")))
    if not sequential:
        fail("no sequential cells read from the kit")

    # Find the changed registers: the new one and those whose data cone reaches its output
    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist, directions, blocks, sequential)
    source = graph
    if arguments.changed_from:
        source = Graph(Netlist(arguments.changed_from), directions, blocks, sequential)
    new_registers = sorted(name for name in source.netlist.instances
                           if name.startswith(NEW_REGISTER + "$") and source.is_register(name))
    if len(new_registers) != 1:
        fail(f"{len(new_registers)} registers named {NEW_REGISTER} in the changed netlist")
    new_output = source.connections[new_registers[0]].get("QN")
    if new_output is None:
        fail(f"{new_registers[0]} has no QN pin")
    changed = sorted(set(new_registers) | source.fan_out_registers(new_output))
    print(f"cones: {len(changed)} changed registers, {new_registers[0]} and {len(changed) - 1} whose data cone reaches its output")
    for name in changed:
        print(f"cones: changed register {name}")

    # Check the registers against the routed release
    routed = read_routed_instances(arguments.routed)
    missing = [name for name in changed if name not in netlist.instances]
    added = [name for name in changed if name in netlist.instances and name not in routed]
    kept = [name for name in changed if name in netlist.instances and name in routed]
    if arguments.changed_from:
        for name in missing:
            print(f"cones: {name} is not in {arguments.netlist}, left as it is")
    elif missing:
        fail(f"{len(missing)} changed registers are not in the netlist")
    for name in added:
        if not name.startswith(NEW_REGISTER + "$"):
            fail(f"changed register {name} is not in the routed release")
    for name in kept:
        if routed[name][:4] not in ("SDFH", "DFFH"):
            fail(f"register {name} is a {routed[name]} in the routed release")
    for name in kept + added:
        if not graph.is_register(name):
            fail(f"{name} is not a register in {arguments.netlist}")

    # Collect the logic of the data cones of the changed registers
    data_nets = {name: graph.connections[name]["D"] for name in kept + added}
    cells, boundary = graph.fan_in(data_nets.values())
    print(f"cones: {len(cells)} logic cells and {len(boundary)} inputs in the data cones of {len(data_nets)} registers")

    # Name each cone net by its driver
    references = {}
    counts = defaultdict(int)
    for net in sorted(boundary):
        instance, pin = graph.driver(net)
        if instance is None:
            if netlist.ports.get(pin) != "input":
                fail(f"cone input {net} is not an input port")
            references[net] = f"port {tcl_word(net)}"
            counts["ports"] += 1
        elif instance in added:
            references[net] = f"net {tcl_word(new_name(net))}"
            counts["new registers"] += 1
        elif instance in routed:
            if graph.master(instance) in blocks:
                counts["block pins"] += 1
            elif graph.is_register(instance):
                if routed[instance][:4] not in ("SDFH", "DFFH", "DFFA") or pin != "QN":
                    fail(f"cone input {instance}/{pin} is a {routed[instance]} pin in the routed release")
                counts["register outputs"] += 1
            else:
                fail(f"cone input {net} is driven by {instance}, neither register nor block")
            references[net] = f"pin {tcl_word(database_name(instance))} {tcl_word(pin)}"
        else:
            fail(f"cone input {net} is driven by {instance}, which is not in the routed release")
    for net in {net for cell in cells for net in graph.connections[cell].values()} - boundary:
        references[net] = f"net {tcl_word(new_name(net))}"
    print("cones: cone inputs from " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))

    # Leave off the outputs that feed nothing in the cones
    cone_loads = {(cell, pin) for cell in cells for pin in graph.connections[cell]}
    cone_loads |= {(name, "D") for name in data_nets}

    # Write the changes
    with open(arguments.output, "w") as stream:
        stream.write(f"# Cone changes from {arguments.netlist}\n\n")
        stream.write("set eco_changed_registers {\n")
        for name in kept:
            stream.write(f"    {tcl_word(database_name(name))}\n")
        stream.write("}\n\nset eco_new_registers {\n")
        for name in added:
            stream.write(f"    {{{tcl_word(database_name(name))} {graph.master(name)} {{net {tcl_word(new_name(graph.connections[name]['QN']))}}}}}\n")
        stream.write("}\n\nset eco_register_inputs {\n")
        for name in kept + added:
            stream.write(f"    {{{tcl_word(database_name(name))} {{{references[data_nets[name]]}}}}}\n")
        stream.write("}\n\nset eco_cells {\n")
        for cell in sorted(cells):
            connections = []
            for pin, net in sorted(graph.connections[cell].items()):
                if (cell, pin) in graph.drivers[net] and not any(load in cone_loads for load in graph.loads[net]):
                    continue
                connections.append(f"{tcl_word(pin)} {{{references[net]}}}")
            stream.write(f"    {{{new_name(cell)} {graph.master(cell)} {{{' '.join(connections)}}}}}\n")
        stream.write("}\n")
    if arguments.registers:
        with open(arguments.registers, "w") as stream:
            stream.write("".join(name + "\n" for name in changed))
    print(f"cones: wrote {arguments.output}")


if __name__ == "__main__":
    main()
