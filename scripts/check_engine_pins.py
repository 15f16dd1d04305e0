#!/usr/bin/env python3
"""Abutment and channel checks of a placed or routed gemm_engine DEF."""

import argparse
import re
import sys

# Widest channel between tiles, in um
CHANNEL_LIMIT = 12.0


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            pins[name] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
    tiles = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, x, y in re.findall(
            r"^\s*- (\S*u_tile_\d+_\d+) gemm_tile .*?\( (-?\d+) (-?\d+) \)", section, re.M):
        row, col = map(int, re.search(r"u_tile_(\d+)_(\d+)$", name).groups())
        tiles[(row, col)] = (float(x) / units, float(y) / units)
    return die, pins, tiles


def tile_size(lef):
    with open(lef) as handle:
        found = re.search(r"MACRO gemm_tile.*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S)
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("tile_lef")
    args = parser.parse_args()
    die, pins, tiles = read_def(args.def_file)
    width, height = tile_size(args.tile_lef)
    faults = []

    # East pins at the offset and on the layer of their west partners
    west = {name: pin for name, pin in pins.items() if name.startswith("west_act_")}
    if not west:
        faults.append("no west_act_* pins")
    for name, (layer, x, y) in sorted(west.items()):
        partner = "east_" + name[len("west_"):]
        if partner not in pins:
            faults.append(f"{partner} is missing")
            continue
        east_layer, east_x, east_y = pins[partner]
        if abs(x - die[0]) > 1.0:
            faults.append(f"{name} is not on the west edge (x {x:.3f})")
        if abs(east_x - die[2]) > 1.0:
            faults.append(f"{partner} is not on the east edge (x {east_x:.3f})")
        if east_layer != layer or abs(east_y - y) > 0.0005:
            faults.append(f"{partner} ({east_layer}, y {east_y:.3f}) differs from {name} ({layer}, y {y:.3f})")

    # Channels between neighbouring tiles
    if len(tiles) != 16:
        faults.append(f"{len(tiles)} tiles found, not 16")
    for (row, col), (x, y) in sorted(tiles.items()):
        if (row, col + 1) in tiles:
            gap = tiles[(row, col + 1)][0] - x - width
            if not 0 < gap <= CHANNEL_LIMIT + 0.0005:
                faults.append(f"channel east of u_tile_{row}_{col} is {gap:.3f} um")
        if (row + 1, col) in tiles:
            gap = y - tiles[(row + 1, col)][1] - height
            if not 0 < gap <= CHANNEL_LIMIT + 0.0005:
                faults.append(f"channel south of u_tile_{row}_{col} is {gap:.3f} um")

    for fault in faults:
        print("FAIL", fault)
    print(f"{len(west)} pin pairs and {len(tiles)} tiles checked, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
