#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys

EDGES = ("north", "south", "west", "east")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    current = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "pins": {}, "block": False}
                    masters[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    current["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set()}
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, count_x, step_x))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "direction": direction.group(1) if direction else "INPUT",
            "special": "+ SPECIAL" in statement,
        }
    for statement in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    for statement in section("SPECIALNETS").split(";"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", statement))
    for statement in section("BLOCKAGES").split(";"):
        match = re.search(r"-\s+PLACEMENT(.*?)RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            box = tuple(int(value) for value in match.groups()[1:])
            design["blockages"].append(("SOFT" in match.group(1), box))
    return design


class Checker:
    def __init__(self, design, masters, settings, level):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.level = level
        self.dbu = design["dbu"]
        self.failures = []
        self.passes = 0
        self.connections = {}
        for net, terminals in design["nets"].items():
            for instance, pin in terminals:
                self.connections[(instance, pin)] = net

    def check(self, name, condition, detail):
        if condition:
            self.passes += 1
            print("pass  %-14s %s" % (name, detail))
        else:
            self.failures.append(name)
            print("FAIL  %-14s %s" % (name, detail))

    def um(self, value):
        return value / self.dbu

    # Component box in database units, from its master and orientation
    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        width = round(width * self.dbu)
        height = round(height * self.dbu)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["origin"]
        return (x, y, x + width, y + height)

    def is_block(self, name):
        return self.masters[self.design["components"][name]["master"]]["block"]

    def pin_edge(self, name):
        x, y = self.design["pins"][name]["place"]
        x0, y0, x1, y1 = self.design["die"]
        distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        return min(distances, key=distances.get)

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = self.masters[self.design["components"][instance]["master"]]
        return master["pins"].get(pin, "INPUT")

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design["nets"].get(net, []) if self.direction(instance, pin) != "OUTPUT"]

    def is_repeater(self, instance):
        return instance != "PIN" and re.match(r"(BUF|INV|HB)", self.design["components"][instance]["master"]) is not None

    # Port or pin reached through buffers and inverters
    def source(self, net):
        for depth in range(32):
            driver = self.driver(net)
            if driver is None or not self.is_repeater(driver[0]):
                return driver
            net = self.connections.get((driver[0], "A"))
        return None

    # Clock port behind a register's clock pin, through repeaters and clock gates
    def clock_root(self, instance):
        net = self.connections.get((instance, "CLK"))
        for depth in range(8):
            driver = self.source(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            net = self.connections.get((driver[0], "CLK"))
        return None

    # Loads of a net, looking through buffers and inverters
    def far_loads(self, net, depth=0):
        found = []
        for instance, pin in self.loads(net):
            if self.is_repeater(instance) and depth < 32:
                found.extend(self.far_loads(self.connections.get((instance, "Y")), depth + 1))
            else:
                found.append((instance, pin))
        return found

    # Scan flops from a scan input to the scan output it ends on
    def trace_chain(self, port):
        net = self.design["pins"]["scan_in[%d]" % port]["net"]
        flops = []
        seen = set()
        while True:
            loads = self.far_loads(net) if net else []
            scan_inputs = [load for load in loads if load[1] == "SI"]
            outputs = [load for load in loads if load[0] == "PIN" and load[1].startswith("scan_out")]
            if outputs or len(scan_inputs) != 1:
                end = outputs[0][1] if outputs else None
                return flops, end
            flop = scan_inputs[0][0]
            if flop in seen:
                return flops, None
            seen.add(flop)
            flops.append(flop)
            net = self.connections.get((flop, "QN"))

    def first_sync_stage(self, flop):
        net = self.connections.get((flop, "D"))
        driver = self.source(net) if net else None
        if driver is None or driver[0] == "PIN" or (driver[0], "CLK") not in self.connections:
            return False
        return self.clock_root(driver[0]) != self.clock_root(flop)

    def check_settings(self):
        expected = {"lane_utilization": "0.52", "max_chain_length": "1300", "max_layer_twe_lane": "M6", "max_layer_holm_twe": "M7"}
        for key, value in expected.items():
            self.check("settings", self.settings.get(key) == value, "%s is %s (target %s)" % (key, self.settings.get(key), value))
        self.check("settings", float(self.settings.get("max_lane_channel", "99")) <= 10.0,
                   "channels between lanes limited to %s um" % self.settings.get("max_lane_channel"))

    def check_layers(self):
        layer_order = ["M%d" % index for index in range(1, 10)]
        top = self.settings["max_layer_" + self.level]
        allowed = layer_order[: layer_order.index(top) + 1]
        signal_pins = [name for name, pin in self.design["pins"].items() if not pin["special"]]
        wrong = [name for name in signal_pins if self.design["pins"][name]["layer"] not in allowed]
        self.check("layers", not wrong, "%d signal pins at or below %s%s" % (len(signal_pins), top, "" if not wrong else ", not " + " ".join(wrong[:5])))
        supply_top = "M6" if self.level == "twe_lane" else "M9"
        over = sorted(layer for layer in self.design["special_layers"] if layer_order.index(layer) > layer_order.index(supply_top))
        self.check("layers", not over, "supply wiring at or below %s%s" % (supply_top, "" if not over else ", not " + " ".join(over)))

    def check_pin_sides(self, rules):
        for pattern, edge, low, high in rules:
            names = [name for name in self.design["pins"] if re.fullmatch(pattern, name)]
            wrong = []
            for name in names:
                x, y = self.design["pins"][name]["place"]
                along = self.um(x if edge in ("north", "south") else y)
                if self.pin_edge(name) != edge or not (low(name) <= along <= high(name)):
                    wrong.append(name)
            self.check("pins", names and not wrong, "%d pins %s on the %s edge%s" % (
                len(names), pattern, edge, "" if not wrong else ", not " + " ".join(wrong[:5])))

    def check_chains(self, ports, expected_roots):
        lengths = []
        chained = set()
        for port in ports:
            flops, end = self.trace_chain(port)
            roots = set(self.clock_root(flop) for flop in flops)
            chained.update(flops)
            lengths.append(len(flops))
            self.check("chains", end == "scan_out[%d]" % port and flops, "chain %d reaches %s after %d flops" % (
                port, end or "no scan output", len(flops)))
            self.check("chains", len(flops) <= int(self.settings["max_chain_length"]), "chain %d holds %d flops, at most %s" % (
                port, len(flops), self.settings["max_chain_length"]))
            self.check("chains", roots == {expected_roots[port]}, "chain %d stays on clock %s (found %s)" % (
                port, expected_roots[port], " ".join(sorted(str(root) for root in roots))))
            self.check("chains", not flops or not self.first_sync_stage(flops[-1]), "chain %d does not end on a first synchronizer stage" % port)
        scan_flops = set(name for name, component in self.design["components"].items() if component["master"].startswith("SDFH"))
        plain = [name for name, component in self.design["components"].items()
                 if re.match(r"DFFH", component["master"]) and "ASR" not in component["master"]]
        self.check("chains", scan_flops == chained, "every scan flop on a chain (%d of %d)" % (len(chained & scan_flops), len(scan_flops)))
        self.check("chains", not plain, "no plain flop left beside the chains%s" % ("" if not plain else ", not " + " ".join(plain[:5])))

    def check_lane(self):
        rows = self.design["rows"]
        x0 = min(row[0] for row in rows)
        y0 = min(row[1] for row in rows)
        x1 = max(row[0] + row[2] * row[3] for row in rows)
        site_height = round(0.27 * self.dbu)
        y1 = max(row[1] for row in rows) + site_height
        core = (x1 - x0) * (y1 - y0)
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (self.box(name) for name in self.design["components"]))
        utilization = 100.0 * area / core
        target = 100.0 * float(self.settings["lane_utilization"])
        tolerance = float(self.settings["lane_utilization_tolerance"])
        self.check("utilization", abs(utilization - target) <= tolerance, "placed lane at %.1f%%, target %.0f%% +- %.0f" % (utilization, target, tolerance))
        outside = [name for name in self.design["components"] if not self.inside(self.box(name), (x0, y0, x1, y1))]
        self.check("keep-outs", not outside, "every cell inside the core, clear of the pin margin%s" % ("" if not outside else ", not " + " ".join(outside[:5])))
        width = self.um(self.design["die"][2] - self.design["die"][0])
        everywhere = (lambda name: -1.0, lambda name: width + 1.0)
        self.check_pin_sides([
            (r"tb_.*|scan_.*", "north") + everywhere,
            (r"out_.*|clk|rst_n", "south") + everywhere,
        ])
        self.check_chains(range(int(self.settings["lane_chains"])), {port: "clk" for port in range(int(self.settings["lane_chains"]))})

    @staticmethod
    def inside(box, area):
        return box[0] >= area[0] and box[1] >= area[1] and box[2] <= area[2] and box[3] <= area[3]

    @staticmethod
    def overlap(box, area):
        return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]

    def check_top(self):
        components = self.design["components"]
        lanes = {}
        rams = {}
        for name, component in components.items():
            match = re.search(r"u_lane(\d)$", name)
            if component["master"] == "twe_lane" and match:
                lanes[int(match.group(1))] = name
            match = re.search(r"u_ram_([ab])(\d)", name)
            if component["master"] == "fakeram_256x128" and match:
                rams[match.group(1) + match.group(2)] = name
        self.check("macros", sorted(lanes) == list(range(8)), "lanes u_lane0 to u_lane7 found (%d)" % len(lanes))
        self.check("macros", len(rams) == 8, "8 SRAMs found by master fakeram_256x128 (%d)" % len(rams))
        if sorted(lanes) != list(range(8)) or len(rams) != 8:
            return
        boxes = {index: self.box(name) for index, name in lanes.items()}
        order = sorted(lanes, key=lambda index: boxes[index][0])
        self.check("macros", order == list(range(8)), "lanes west to east in lane order (%s)" % " ".join(map(str, order)))
        orients = [components[lanes[index]]["orient"] for index in range(8)]
        self.check("macros", orients == ["N"] * 4 + ["FN"] * 4, "lanes 0-3 unrotated and 4-7 mirrored (%s)" % " ".join(orients))
        fixed = [name for name in list(lanes.values()) + list(rams.values()) if components[name]["status"] != "FIXED"]
        self.check("macros", not fixed, "lanes and SRAMs fixed%s" % ("" if not fixed else ", not " + " ".join(fixed)))
        self.check("macros", len(set((box[1], box[3]) for box in boxes.values())) == 1, "lanes in one row")
        die = self.design["die"]
        strip = self.um(die[3] - boxes[0][3])
        band = self.um(boxes[0][1] - die[1])
        self.check("floorplan", 4.0 <= strip <= 7.0, "north strip %.2f um high (about 5)" % strip)
        self.check("floorplan", 20.0 <= band <= 30.0, "south band %.2f um high (about 25)" % band)
        channels = [self.um(boxes[index + 1][0] - boxes[index][2]) for index in (0, 1, 2, 4, 5, 6)]
        limit = float(self.settings["max_lane_channel"])
        self.check("channels", all(0.0 <= channel <= limit for channel in channels), "channels between lanes %s um, at most %.0f" % (
            " ".join("%.2f" % channel for channel in channels), limit))
        center = (boxes[3][2], boxes[4][0])
        self.check("floorplan", 150.0 <= self.um(center[1] - center[0]) <= 250.0, "center %.2f um wide (about 200)" % self.um(center[1] - center[0]))

        # SRAMs
        ram_boxes = {key: self.box(name) for key, name in rams.items()}
        ram_order = sorted(rams, key=lambda key: ram_boxes[key][0])
        expected = ["a0", "b0", "a1", "b1", "a2", "b2", "a3", "b3"]
        self.check("macros", ram_order == expected, "SRAMs west to east %s" % " ".join(ram_order))
        ram_orients = [components[rams[key]]["orient"] for key in expected]
        self.check("macros", ram_orients == ["N", "FN"] * 4, "bank A unrotated and bank B mirrored (%s)" % " ".join(ram_orients))
        pairs = all(ram_boxes["a%d" % index][2] == ram_boxes["b%d" % index][0] for index in range(4))
        self.check("macros", pairs, "SRAMs back to back in pairs")
        inside = all(center[0] <= box[0] and box[2] <= center[1] and box[3] <= boxes[0][3] for box in ram_boxes.values())
        self.check("macros", inside, "SRAMs in the center, under the north strip")
        edges = [center[0]] + [edge for index in range(4) for edge in (ram_boxes["a%d" % index][0], ram_boxes["b%d" % index][2])] + [center[1]]
        pin_channels = [self.um(edges[index + 1] - edges[index]) for index in range(0, 10, 2)]
        self.check("channels", all(8.0 <= channel for channel in pin_channels), "SRAM pin channels %s um, at least 8" % " ".join("%.2f" % channel for channel in pin_channels))
        north = max(box[3] for box in ram_boxes.values())
        south = min(box[1] for box in ram_boxes.values())
        soft = [box for is_soft, box in self.design["blockages"] if is_soft]
        covered = all(any(self.overlap((edges[index], south, edges[index + 1], north), box) for box in soft) for index in range(0, 10, 2))
        self.check("keep-outs", covered, "soft blockages keep the SRAM pin channels for hold buffers")

        # Keep-outs between lanes
        gaps = [(boxes[index][2], boxes[index][1], boxes[index + 1][0], boxes[index][3]) for index in (0, 1, 2, 4, 5, 6)]
        hard = [box for is_soft, box in self.design["blockages"] if not is_soft]
        blocked = all(any(self.inside(gap, box) for box in hard) for gap in gaps)
        self.check("keep-outs", blocked, "hard blockages over the channels between lanes")
        intruders = [name for name in components if not self.is_block(name) and any(self.overlap(self.box(name), gap) for gap in gaps)]
        self.check("keep-outs", not intruders, "no cell in a channel between lanes%s" % ("" if not intruders else ", not " + " ".join(intruders[:5])))

        # North port buffers in the strip
        strip_bottom = boxes[0][3]
        north_pins = [name for name in self.design["pins"] if re.match(r"tb_|scan_(in|out)\[([0-9]|[1-3][0-9])\]$", name)]
        unbuffered = []
        for name in north_pins:
            net = self.design["pins"][name]["net"]
            if self.design["pins"][name]["direction"] == "INPUT":
                cells = [instance for instance, pin in self.loads(net)]
                if not cells:
                    continue
            else:
                driver = self.driver(net)
                cells = [driver[0]] if driver else []
            if len(cells) != 1 or cells[0] == "PIN" or not self.is_repeater(cells[0]) or self.box(cells[0])[1] < strip_bottom:
                unbuffered.append(name)
        self.check("keep-outs", not unbuffered, "%d north ports each with its own buffer in the north strip%s" % (
            len(north_pins), "" if not unbuffered else ", not " + " ".join(unbuffered[:5])))

        # Merge chain stages under their lanes
        pattern = re.compile(self.settings["chain_stage_pattern"])
        strays = []
        stages = 0
        for name, component in components.items():
            match = pattern.search(name.replace("\\", ""))
            if match and component["master"].startswith("SDFH"):
                stages += 1
                lane = boxes[int(match.group(1))]
                box = self.box(name)
                if box[3] > lane[1] or box[2] < lane[0] - round(12 * self.dbu) or box[0] > lane[2]:
                    strays.append(name)
        self.check("floorplan", stages > 0 and not strays, "%d merge chain registers in the band under their lanes%s" % (
            stages, "" if not strays else ", not " + " ".join(strays[:5])))

        # Pin sides
        lane_span = lambda index: (self.um(boxes[index][0]), self.um(boxes[index][2]))
        bus_lane = lambda name, width: int(re.search(r"\[(\d+)\]", name).group(1)) // width
        center_low = lambda name: self.um(center[0])
        center_high = lambda name: self.um(center[1])
        width = self.um(die[2] - die[0])
        height = self.um(die[3] - die[1])
        self.check_pin_sides([
            (r"tb_data\[\d+\]", "north", lambda name: lane_span(bus_lane(name, 512))[0], lambda name: lane_span(bus_lane(name, 512))[1]),
            (r"tb_(valid|ready)\[\d\]", "north", lambda name: lane_span(bus_lane(name, 1))[0], lambda name: lane_span(bus_lane(name, 1))[1]),
            (r"scan_(in|out)\[([0-9]|[1-3][0-9])\]", "north", lambda name: lane_span(bus_lane(name, 5))[0], lambda name: lane_span(bus_lane(name, 5))[1]),
            (r"tb_(flush|done)_.*", "north", center_low, center_high),
            (r"axi_.*|clk|rst_n", "south", center_low, center_high),
            (r"ring_.*|scan_en|scan_(in|out)\[4[0-7]\]", "west", lambda name: -1.0, lambda name: height + 1.0),
        ])

        # Chains of the top and the lanes' chain ports
        roots = {port: "clk" for port in range(40, 47)}
        roots[47] = "ring_clk"
        self.check_chains(range(40, 48), roots)
        wrong = []
        for port in range(40):
            lane = lanes[port // 5]
            net = self.design["pins"].get("scan_in[%d]" % port, {}).get("net")
            if net is None or (lane, "scan_in[%d]" % (port % 5)) not in self.far_loads(net):
                wrong.append("scan_in[%d]" % port)
            net = self.design["pins"].get("scan_out[%d]" % port, {}).get("net")
            if net is None or self.source(net) != (lane, "scan_out[%d]" % (port % 5)):
                wrong.append("scan_out[%d]" % port)
        self.check("chains", not wrong, "chains 0 to 39 pass through their lanes%s" % ("" if not wrong else ", not " + " ".join(wrong[:5])))


def run(level, def_path, lef_paths, settings_path):
    settings = read_settings(settings_path)
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    missing = sorted(set(component["master"] for component in design["components"].values()) - set(masters))
    checker = Checker(design, masters, settings, level)
    checker.check("inputs", not missing, "every master has a LEF%s" % ("" if not missing else ", not " + " ".join(missing[:5])))
    if missing:
        return checker
    checker.check_settings()
    checker.check_layers()
    if level == "twe_lane":
        checker.check_lane()
    else:
        checker.check_top()
    return checker


def default_lefs(level, platform, lane_lef):
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    if level == "holm_twe":
        lefs.append(os.path.join(platform, "lef", "fakeram_256x128.lef"))
        lefs.append(lane_lef)
    return lefs


# Each case is a DEF whose first lines name its level and the check that must fail
def run_cases(folder, platform, settings_path):
    passed = 0
    failed = 0
    for path in sorted(glob.glob(os.path.join(folder, "*.def"))):
        with open(path) as handle:
            header = handle.read(400)
        level = re.search(r"#\s*level\s+(\S+)", header).group(1)
        expect = re.search(r"#\s*expect\s+(\S+)", header).group(1)
        lane_lef = os.path.join(folder, "twe_lane.lef")
        print("case %s (%s, expects %s)" % (os.path.basename(path), level, expect))
        checker = run(level, path, default_lefs(level, platform, lane_lef), settings_path)
        if expect == "pass":
            good = not checker.failures
        else:
            good = expect in checker.failures
        print("case %s: %s\n" % (os.path.basename(path), "as expected" if good else "NOT as expected"))
        passed += good
        failed += not good
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0 and passed > 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=["twe_lane", "holm_twe"])
    parser.add_argument("--def", dest="def_path", help="placed design")
    parser.add_argument("--lane-lef", help="lane abstract, for the top")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")))
    parser.add_argument("--cases", help="folder of bad inputs, each of which must fail its named check")
    arguments = parser.parse_args()
    if not os.path.isdir(os.path.join(arguments.platform, "lef")):
        print("FAIL: no platform LEF folder under %s" % arguments.platform)
        return 1
    if arguments.cases:
        return 0 if run_cases(arguments.cases, arguments.platform, arguments.settings) else 1
    if not arguments.level or not arguments.def_path or not os.path.exists(arguments.def_path):
        print("FAIL: give --level and an existing --def")
        return 1
    if arguments.level == "holm_twe" and not (arguments.lane_lef and os.path.exists(arguments.lane_lef)):
        print("FAIL: the top needs --lane-lef")
        return 1
    checker = run(arguments.level, arguments.def_path, default_lefs(arguments.level, arguments.platform, arguments.lane_lef), arguments.settings)
    print("%d passed, %d failed" % (checker.passes, len(checker.failures)))
    return 1 if checker.failures or checker.passes == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
