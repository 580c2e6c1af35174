#!/usr/bin/env python3
# ============================================================================
# compare_device_layers.py
# Device-layer XOR of two revisions' GDS
# ============================================================================

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Everything below M1 in the ASAP7 stack, up to and including the V0 cut
# between the local interconnect and M1. A metal-only respin must leave these
# exactly as they are.
DEVICE_LAYERS = [
    "well", "fin", "Active", "Nselect", "Pselect", "LVT", "SLVT", "SRAMVT",
    "Gate", "GCut", "Dummy", "SDT", "LIG", "LISD", "V0", "SRAMDRC",
]

# Layers that a metal-only respin may change. Every datatype of these layer
# numbers is left out of the comparison.
METAL_LAYERS = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 10)]

# Every standard cell draws these. An empty one in A0 means a GDS streamed
# without the cell layouts, where the XOR would pass on nothing.
DRAWN_BY_EVERY_CELL = ["fin", "Active", "Gate"]


def read_layer_map(path):
    """(layer, datatype) to (name, purpose), from a KLayout .lyp file."""
    layers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*)$", name)
        if match and label:
            layers[(int(match.group(1)), int(match.group(2)))] = (label.group(1), label.group(2).strip())
    return layers


def find_drawing(layer_map, name):
    for key, (layer, purpose) in sorted(layer_map.items()):
        if layer == name and purpose == "drawing":
            return key
    return None


def parse_arguments():
    parser = argparse.ArgumentParser(description="XOR the device layers of two GDS files.")
    parser.add_argument("base", help="GDS of the base revision (A0)")
    parser.add_argument("respin", help="GDS of the metal-only respin (A1)")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", help="top cell, by default the only top cell of each file")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    return parser.parse_args()


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{path} has {len(tops)} top cells: {', '.join(cell.name for cell in tops)}")
        top = tops[0]
    return layout, top


def shape_count(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return 0
    return db.Region(top.begin_shapes_rec(index)).count()


def xor(base, respin, key, threads, tile):
    """Flat XOR of one layer in tiles, merged; None where neither file has it."""
    base_layout, base_top = base
    respin_layout, respin_top = respin
    base_index = base_layout.find_layer(*key)
    respin_index = respin_layout.find_layer(*key)
    if base_index is None and respin_index is None:
        return None

    # A layer missing from one file is read as empty there
    if base_index is None:
        base_index = base_layout.layer(*key)
    if respin_index is None:
        respin_index = respin_layout.layer(*key)

    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", base_layout, base_top.cell_index(), base_index)
    processor.input("b", respin_layout, respin_top.cell_index(), respin_index)
    processor.output("x", difference)
    processor.dbu = base_layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(x, _tile ? (a ^ b) & _tile : a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


def main():
    arguments = parse_arguments()
    start = time.time()
    failures = 0

    layer_map = read_layer_map(arguments.layers)
    print(f"layer map {arguments.layers}: {len(layer_map)} layers")

    # Named layers from the map
    device = {}
    for name in DEVICE_LAYERS:
        key = find_drawing(layer_map, name)
        if key is None:
            print(f"FAIL  {name:<10} no '{name} drawing' layer in {arguments.layers}")
            failures += 1
        else:
            device[key] = name
    metal_numbers = {number for (number, datatype), (name, purpose) in layer_map.items() if name in METAL_LAYERS}
    missing_metals = sorted(set(METAL_LAYERS) - {name for name, purpose in layer_map.values()})
    for name in missing_metals:
        print(f"FAIL  {name:<10} not in {arguments.layers}")
        failures += 1

    try:
        base = load(arguments.base, arguments.top)
        respin = load(arguments.respin, arguments.top)
    except RuntimeError as error:
        print(f"FAIL  reading GDS: {error}")
        return 1
    if base[0].dbu != respin[0].dbu:
        print(f"FAIL  database units differ: {base[0].dbu} and {respin[0].dbu} um")
        return 1
    if base[1].name != respin[1].name:
        print(f"FAIL  top cells differ: {base[1].name} and {respin[1].name}")
        return 1
    print(f"A0 {arguments.base}, top {base[1].name}")
    print(f"A1 {arguments.respin}, top {respin[1].name}")

    # Layers that neither list names, such as pin purposes on a device layer
    # or the cell boundaries, are compared as well.
    present = set()
    for layout, top in (base, respin):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    others = sorted(key for key in present if key not in device and key[0] not in metal_numbers)
    skipped = sorted(key for key in present if key[0] in metal_numbers)

    # ------------------------------------------------------------------------
    # XOR by layer
    # ------------------------------------------------------------------------

    print(f"{'':6}{'layer':<22}{'source':>8}{'A0 shapes':>12}{'A1 shapes':>12}  result")
    rows = [(key, name) for key, name in sorted(device.items(), key=lambda item: DEVICE_LAYERS.index(item[1]))]
    for key in others:
        name, purpose = layer_map.get(key, ("unmapped", ""))
        rows.append((key, f"{name} {purpose}".strip()))

    for key, name in rows:
        base_count = shape_count(*base, key)
        respin_count = shape_count(*respin, key)
        difference = xor(base, respin, key, arguments.threads, arguments.tile)
        source = f"{key[0]}/{key[1]}"
        prefix = f"{name:<22}{source:>8}{base_count:>12}{respin_count:>12}"
        if name in DRAWN_BY_EVERY_CELL and base_count == 0:
            print(f"FAIL  {prefix}  no shapes in A0")
            failures += 1
        elif difference is None:
            print(f"PASS  {prefix}  in neither file")
        elif difference.is_empty():
            print(f"PASS  {prefix}  no difference")
        else:
            area = difference.area() * base[0].dbu ** 2
            box = difference.bbox().to_dtype(base[0].dbu)
            count = difference.count()
            print(f"FAIL  {prefix}  {count} polygon{'s' if count > 1 else ''} of {area:.4f} um2 differ, within {box}")
            failures += 1

    names = sorted({layer_map.get(key, (f'{key[0]}/{key[1]}', ''))[0] for key in skipped})
    print(f"SKIP  {len(skipped)} metal and via layers, which the respin may change: {' '.join(names)}")

    print(f"{len(rows)} layers compared in {time.time() - start:.0f} s, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
