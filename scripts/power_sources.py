#!/usr/bin/env python3
# Power sources from the bump feed points

import csv
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: power_sources.py BUMPS_CSV CONFIG_TOML")
bumps_path, config_path = sys.argv[1], sys.argv[2]

# Read the feed points of each net
points = {}
with open(bumps_path) as stream:
    for row in csv.DictReader(stream):
        points.setdefault(row["net"], []).append((row["layer"], float(row["x"]), float(row["y"])))
if sorted(points) != ["VDD", "VSS"]:
    sys.exit(f"power_sources: expected VDD and VSS in {bumps_path}, found {sorted(points)}")

# Write each net's list, five points a line
def block(net):
    lines = [f"sources.{net} = ["]
    entries = [f'["{layer}", {x:.3f}, {y:.1f}]' for layer, x, y in points[net]]
    for start in range(0, len(entries), 5):
        tail = "," if start + 5 < len(entries) else ""
        lines.append("    " + ", ".join(entries[start:start + 5]) + tail)
    lines.append("]")
    return "\n".join(lines)

# Replace the lists in the configuration
text = open(config_path).read()
for net in ("VDD", "VSS"):
    pattern = re.compile(r"^sources\." + net + r" = \[\n.*?^\]", re.S | re.M)
    if not pattern.search(text):
        sys.exit(f"power_sources: no sources.{net} list in {config_path}")
    text = pattern.sub(lambda match: block(net), text)
open(config_path, "w").write(text)
print(f"power_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points written to {config_path}")
