#!/usr/bin/env python3
# ============================================================================
# plant_device_shape.py
# Copy of a GDS with one added device shape
# ============================================================================

# scripts/compare_device_layers.py must fail on the copy written here, on the
# named layer alone. The square is placed in the margin between die and
# core, where no cell draws, so it cannot merge into an existing shape.

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from compare_device_layers import find_drawing, read_layer_map  # noqa: E402

parser = argparse.ArgumentParser(description="Copy a GDS and add one square on a device layer.")
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--layer", default="Gate")
arguments = parser.parse_args()

key = find_drawing(read_layer_map(arguments.layers), arguments.layer)
if key is None:
    sys.exit(f"no '{arguments.layer} drawing' layer in {arguments.layers}")

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cells()[0]

square = db.DBox(0.5, 0.5, 1.0, 1.0)
top.shapes(layout.layer(*key)).insert(square)
layout.write(arguments.copy)
print(f"planted {arguments.layer} {key[0]}/{key[1]} square {square} in {top.name}, wrote {arguments.copy}")
