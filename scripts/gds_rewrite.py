# GDS rewrite without time stamps

# Rewrite a GDS in place with zero time stamps, so that the same layout gives the same bytes.
# Run as: klayout -zz -rd gds=FILE -r scripts/gds_rewrite.py

import os
import sys

import klayout.db as db

path = gds
print(f"gds: rewriting {path} without time stamps", flush=True)
if not os.path.isfile(path) or os.path.getsize(path) == 0:
    print(f"gds: FAIL, {path} is missing or empty", flush=True)
    sys.exit(1)

layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path + ".part", options)
os.replace(path + ".part", path)
print(f"gds: wrote {path}, {layout.cells()} cells, {os.path.getsize(path)} bytes", flush=True)
