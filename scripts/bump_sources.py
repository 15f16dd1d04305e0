#!/usr/bin/env python3
"""Feed points of the chip's bumps on the engine's M9 straps, as sign-off's [power] sources."""

import argparse
import math
import re
import sys

# Each rail has a 16 um pad on a 50 um grid. Engines abut at a pitch that is not a multiple of
# the grid's, so a row of engines sees every phase of it. Each rail is therefore placed at the
# phase that gave it the worst drop on the routed engine, and every pad over the die counts.
PITCH = 50.0
PAD = 16.0
FIRST = {"VDD": (38.0, 38.0), "VSS": (34.832, 43.0)}
NETS = ("VDD", "VSS")

# Feed points along each strap under a pad, from one pad edge to the other
POINTS_PER_STRAP = 5


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("bump_sources: the DEF has no special nets")
    straps = {}
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(net, []).append((float(x1) / units, float(width) / units,
                                               min(float(y1), float(y2)) / units,
                                               max(float(y1), float(y2)) / units))
    return die, straps


def first_pad(origin, low, edge):
    # A pad centred off the die still feeds the straps under its inner part.
    if not edge:
        return origin
    return origin - PITCH * math.floor((origin - low + PAD / 2) / PITCH)


def sources(die, straps, net, origin, edge):
    points = []
    x0 = first_pad(origin[0], die[0], edge)
    y0 = first_pad(origin[1], die[1], edge)
    cx = x0
    while cx - PAD / 2 < die[2]:
        cy = y0
        while cy - PAD / 2 < die[3]:
            for x, width, bottom, top in straps.get(net, []):
                if abs(x - cx) > (PAD + width) / 2:
                    continue
                for k in range(POINTS_PER_STRAP):
                    y = cy - PAD / 2 + PAD * k / (POINTS_PER_STRAP - 1)
                    if bottom <= y <= top and die[1] <= y <= die[3]:
                        points.append((x, y))
            cy += PITCH
        cx += PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--origin", nargs=3, action="append", default=[], metavar=("NET", "X", "Y"),
                        help="centre of one pad of the net's grid, in um from the engine's origin")
    parser.add_argument("--from-origin", action="store_true",
                        help="start each grid at its origin, without the pads west and south of it")
    parser.add_argument("--design", default="gemm_engine",
                        help="the engine named in the file's header")
    args = parser.parse_args()

    if not re.fullmatch(r"\w+", args.design):
        sys.exit(f"bump_sources: {args.design!r} is not a design name")

    origins = dict(FIRST)
    for net, x, y in args.origin:
        if net not in NETS:
            sys.exit(f"bump_sources: no rail {net}")
        origins[net] = (float(x), float(y))

    die, straps = read_def(args.def_file)
    lines = [
        f"# Bump feed points of the {args.design} grid, written by scripts/bump_sources.py from the",
        "# routed DEF. Generated; run the script again when the M9 straps or the outline change.",
    ]
    for net in NETS:
        x, y = (first_pad(v, low, not args.from_origin) for v, low in zip(origins[net], die[:2]))
        lines.append(f"# {net} pads centred at ({x:g} + {PITCH:g}i, {y:g} + {PITCH:g}j) um")
    if not args.from_origin:
        lines.append("# Pads that lie partly outside the die feed the straps under their inner part.")
    lines += ["", "[power]"]
    for net in NETS:
        points = sources(die, straps, net, origins[net], not args.from_origin)
        if not points:
            sys.exit(f"bump_sources: no M9 strap of {net} lies under a bump")
        body = ",\n    ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n    {body},\n]")
        print(f"{net}: {len(points)} feed points")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
