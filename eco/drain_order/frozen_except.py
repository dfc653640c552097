#!/usr/bin/env python3
# Frozen exceptions from the ECO's removed cells

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: frozen_except.py ECO_REMOVED_TXT CONFIG_TOML")
removed_path, config_path = sys.argv[1], sys.argv[2]

# Read the removed start cells
with open(removed_path) as stream:
    names = [line.strip() for line in stream if line.strip()]
if not names:
    sys.exit(f"frozen_except: {removed_path} names no cell")
for name in names:
    if '"' in name or "\\" in name or "*" in name:
        sys.exit(f"frozen_except: unusable cell name {name!r} in {removed_path}")

# Write the list, four names a line
entries = [f'"{name}"' for name in sorted(set(names))]
lines = ["except = ["]
for start in range(0, len(entries), 4):
    tail = "," if start + 4 < len(entries) else ""
    lines.append("    " + ", ".join(entries[start:start + 4]) + tail)
lines.append("]")

# Replace the list in the configuration
with open(config_path) as stream:
    config = stream.read()
pattern = re.compile(r"^except = \[[^\n]*\]$|^except = \[\n.*?^\]$", re.M | re.S)
if len(pattern.findall(config)) != 1:
    sys.exit(f"frozen_except: expected one except list in {config_path}")
config = pattern.sub("\n".join(lines), config)
with open(config_path, "w") as stream:
    stream.write(config)
print(f"frozen_except: {len(entries)} removed cells listed in {config_path}")
