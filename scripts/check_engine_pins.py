#!/usr/bin/env python3
"""Abutment and channel checks of a placed or routed engine DEF, and of its pin order and LEF."""

import argparse
import re
import sys

# Widest channel between tiles, in um
CHANNEL_LIMIT = 12.0

# West and east activation pins: valid, last, 128 data bits and ready
PAIRS = 131

# Tiles the engine holds
TILES = 16

# Shapes and offsets agree to half a database unit
TOLERANCE = 0.0005

# A pin's shape in its placed orientation, from its offsets (x, y) about the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def(path, master):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if len(layers) != 1 or not place or place.group(3) not in ORIENTATIONS:
            sys.exit(f"check_engine_pins: can't read pin {name} of {path}")
        layer, *corners = layers[0]
        turn = ORIENTATIONS[place.group(3)]
        x, y = int(place.group(1)), int(place.group(2))
        low = turn(int(corners[0]), int(corners[1]))
        high = turn(int(corners[2]), int(corners[3]))
        box = (x + min(low[0], high[0]), y + min(low[1], high[1]), x + max(low[0], high[0]), y + max(low[1], high[1]))
        pins[name] = (layer, x / units, y / units, tuple(value / units for value in box))
    tiles = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, x, y in re.findall(
            rf"^\s*- (\S*u_tile_\d+_\d+) {re.escape(master)} .*?\( (-?\d+) (-?\d+) \)", section, re.M):
        row, col = map(int, re.search(r"u_tile_(\d+)_(\d+)$", name).groups())
        tiles[(row, col)] = (float(x) / units, float(y) / units)
    return die, pins, tiles


def read_lef_pins(path):
    """Signal pins of the LEF's macro: name to (layer, box in um)."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            sys.exit(f"check_engine_pins: can't read pin {name} of {path}")
        layer, *box = shapes[0]
        pins[name] = (layer, tuple(float(value) for value in box))
    return pins


def read_pin_order(path):
    """Rows of the pin order: name to (direction, edge, layer, offset, width)."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "pin":
                continue
            if len(words) != 6 or words[0] in rows:
                sys.exit(f"check_engine_pins: can't read the line '{line.strip()}' of {path}")
            rows[words[0]] = (words[1], words[2], words[3], float(words[4]), float(words[5]))
    return rows


def edge_of(box, die):
    """Edge, offset of the middle along it and width along it, as the pin order gives them."""
    if box[3] >= die[3] - TOLERANCE:
        return "north", (box[0] + box[2]) / 2 - die[0], box[2] - box[0]
    if box[1] <= die[1] + TOLERANCE:
        return "south", (box[0] + box[2]) / 2 - die[0], box[2] - box[0]
    if box[0] <= die[0] + TOLERANCE:
        return "west", (box[1] + box[3]) / 2 - die[1], box[3] - box[1]
    if box[2] >= die[2] - TOLERANCE:
        return "east", (box[1] + box[3]) / 2 - die[1], box[3] - box[1]
    return None, None, None


def tile_size(lef, master=None):
    """The tile's master, from the LEF's one macro unless named, and its size in um."""
    with open(lef) as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO (\S+)", text, re.M)
    if master is None:
        if len(macros) != 1:
            sys.exit(f"check_engine_pins: {lef} holds {len(macros)} macros, so --tile-master must name the tile")
        master = macros[0]
    found = re.search(rf"^\s*MACRO {re.escape(master)}\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
    if not found:
        sys.exit(f"check_engine_pins: {lef} gives no size of a macro {master}")
    return master, float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("tile_lef")
    parser.add_argument("--pins", help="the pin order of the hand-off views, checked against the DEF")
    parser.add_argument("--lef", help="the engine's LEF abstract, checked against the DEF")
    parser.add_argument("--tile-master", help="the tile's macro (by default the tile LEF's one macro)")
    parser.add_argument("--tiles", type=int, default=TILES, help="tiles the engine must hold")
    parser.add_argument("--pairs", type=int, default=PAIRS, help="west and east activation pin pairs")
    args = parser.parse_args()
    master, tile_width, tile_height = tile_size(args.tile_lef, args.tile_master)
    die, pins, tiles = read_def(args.def_file, master)
    faults = []

    # East pins at the offset and on the layer of their west partners
    west = {name: pin for name, pin in pins.items() if name.startswith("west_act_")}
    if len(west) != args.pairs:
        faults.append(f"{len(west)} west_act_* pins, not {args.pairs}")
    for name, (layer, x, y, box) in sorted(west.items()):
        partner = "east_" + name[len("west_"):]
        if partner not in pins:
            faults.append(f"{partner} is missing")
            continue
        east_layer, east_x, east_y, east_box = pins[partner]
        if abs(x - die[0]) > 1.0:
            faults.append(f"{name} is not on the west edge (x {x:.3f})")
        if abs(east_x - die[2]) > 1.0:
            faults.append(f"{partner} is not on the east edge (x {east_x:.3f})")
        if east_layer != layer or abs(east_y - y) > TOLERANCE:
            faults.append(f"{partner} ({east_layer}, y {east_y:.3f}) differs from {name} ({layer}, y {y:.3f})")
        if abs((east_box[3] - east_box[1]) - (box[3] - box[1])) > TOLERANCE:
            faults.append(f"{partner} is {east_box[3] - east_box[1]:.3f} um wide and {name} "
                          f"{box[3] - box[1]:.3f} um")

    # Pin order and abstract against the layout
    if args.pins:
        rows = read_pin_order(args.pins)
        for name in sorted(set(pins) - set(rows)):
            faults.append(f"{name} is not in the pin order")
        for name in sorted(set(rows) - set(pins)):
            faults.append(f"{name} of the pin order is not in the layout")
        for name in sorted(set(rows) & set(pins)):
            edge, offset, extent = edge_of(pins[name][3], die)
            _, row_edge, row_layer, row_offset, row_extent = rows[name]
            if (row_edge, row_layer) != (edge, pins[name][0]) or abs(row_offset - offset) > TOLERANCE \
                    or abs(row_extent - extent) > TOLERANCE:
                faults.append(f"pin order gives {name} as {row_edge} {row_layer} {row_offset:.3f} "
                              f"{row_extent:.3f}, the layout {edge} {pins[name][0]} {offset:.3f} {extent:.3f}")
    if args.lef:
        shapes = read_lef_pins(args.lef)
        for name in sorted(set(pins) ^ set(shapes)):
            faults.append(f"{name} is in {'the layout' if name in pins else 'the LEF'} alone")
        for name in sorted(set(pins) & set(shapes)):
            layer, box = shapes[name]
            if layer != pins[name][0] or max(abs(a - b) for a, b in zip(box, pins[name][3])) > TOLERANCE:
                faults.append(f"LEF gives {name} as {layer} {box}, the layout {pins[name][0]} {pins[name][3]}")

    # Channels between neighbouring tiles
    if len(tiles) != args.tiles:
        faults.append(f"{len(tiles)} tiles of {master} found, not {args.tiles}")
    for (row, col), (x, y) in sorted(tiles.items()):
        if (row, col + 1) in tiles:
            gap = tiles[(row, col + 1)][0] - x - tile_width
            if not 0 < gap <= CHANNEL_LIMIT + 0.0005:
                faults.append(f"channel east of u_tile_{row}_{col} is {gap:.3f} um")
        if (row + 1, col) in tiles:
            gap = y - tiles[(row + 1, col)][1] - tile_height
            if not 0 < gap <= CHANNEL_LIMIT + 0.0005:
                faults.append(f"channel south of u_tile_{row}_{col} is {gap:.3f} um")

    for fault in faults:
        print("FAIL", fault)
    compared = " and ".join(name for name, given in (("pin order", args.pins), ("LEF", args.lef)) if given)
    print(f"{len(west)} pin pairs and {len(tiles)} tiles checked"
          + (f", {len(pins)} pins against the {compared}" if compared else "") + f", {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
