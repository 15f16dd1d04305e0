#!/usr/bin/env python3
"""Share of SLVT standard cells at each level and over the whole engine."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_def_components, read_verilog  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of(path):
    """Name of the top module or design, and its {instance: master} with submodules flattened."""
    if path.endswith((".def", ".def.gz")):
        return read_def_components(path)

    modules = read_verilog(path)
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {sorted(tops)}")

    found = {}

    def walk(module, prefix):
        for master, name, _ in module.instances:
            if master in modules:
                walk(modules[master], f"{prefix}{name}/")
            else:
                found[prefix + name] = master

    walk(modules[tops[0]], "")
    return tops[0], found


def count(masters, macros):
    """(SLVT cells, standard cells, {macro master: copies}, other masters)."""
    slvt = 0
    cells = 0
    copies = {}
    unknown = set()
    for master in masters.values():
        if STANDARD_CELL.search(master):
            if PHYSICAL_ONLY.match(master):
                continue
            cells += 1
            if master.endswith("_SL"):
                slvt += 1
        elif master in macros:
            copies[master] = copies.get(master, 0) + 1
        else:
            unknown.add(master)
    return slvt, cells, copies, unknown


def percent(part, whole):
    return 100.0 * part / whole


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's routed netlist or DEF")
    parser.add_argument("--engine", help="the engine's routed netlist or DEF")
    parser.add_argument("--tile-master", help="the tile's master in the engine (by default the tile's own name)")
    parser.add_argument("--tile-copies", type=int, default=16)
    parser.add_argument("--macro", action="append", default=["fakeram7_256x32"],
                        help="other macro masters, left out of the count")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, in percent")
    args = parser.parse_args()

    failures = []
    figures = []
    try:
        tile_name, tile_masters = masters_of(args.tile)
        args.tile_master = args.tile_master or tile_name
        if not args.tile_master:
            raise NetlistError(f"{args.tile} names no design, so --tile-master must name the tile")
        tile = count(tile_masters, set(args.macro))
        levels = [("tile", tile)]
        if args.engine:
            engine = count(masters_of(args.engine)[1], set(args.macro) | {args.tile_master})
            levels.append(("engine own", engine))
    except (OSError, NetlistError) as error:
        print(f"vt_share: FAIL, can't read a netlist: {error}")
        return 1

    # Each level
    for level, (slvt, cells, copies, unknown) in levels:
        if unknown:
            failures.append(f"{level} has masters that are neither cells nor known macros: "
                            f"{', '.join(sorted(unknown)[:5])}")
        if cells == 0:
            failures.append(f"{level} has no standard cells")
            continue
        share = percent(slvt, cells)
        print(f"  {level:<12} {slvt:>7} SLVT of {cells:>7} cells  {share:5.1f}%")
        figures.append(f"{level} {share:.1f}%")
        if share > args.limit:
            failures.append(f"{level} at {share:.1f}%")

    # Whole engine
    if args.engine and levels[0][1][1] and levels[1][1][1]:
        copies = levels[1][1][2].get(args.tile_master, 0)
        if copies != args.tile_copies:
            failures.append(f"the engine holds {copies} copies of {args.tile_master}, "
                            f"not {args.tile_copies}")
        else:
            slvt = copies * tile[0] + levels[1][1][0]
            cells = copies * tile[1] + levels[1][1][1]
            share = percent(slvt, cells)
            print(f"  {'whole':<12} {slvt:>7} SLVT of {cells:>7} cells  {share:5.1f}%")
            figures.append(f"whole {share:.1f}%")
            if share > args.limit:
                failures.append(f"whole engine at {share:.1f}%")

    for failure in failures:
        print(f"  error: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"vt_share: {verdict}, SLVT share {', '.join(figures) or 'not measured'} "
          f"(limit {args.limit:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
