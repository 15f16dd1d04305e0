#!/usr/bin/env python3
"""Rewrite STATUS.txt in the tile's build folder after a stage: python3 status.py BUILD STAGE."""

import datetime
import glob
import json
import os
import re
import sys

# Stage, metrics file, metrics prefix, report with the worst paths
STAGES = {
    "floorplan": ("2_1_floorplan", "floorplan", "2_floorplan_final.rpt"),
    "place": ("3_5_place_dp", "detailedplace", "3_detailed_place.rpt"),
    "cts": ("4_1_cts", "cts", "4_cts_final.rpt"),
    "grt": ("5_1_grt", "globalroute", "5_global_route.rpt"),
    "route": ("5_2_route", "detailedroute", "5_route_drc.rpt"),
    "final": ("6_report", "finish", "6_finish.rpt"),
}


def worst_path(report):
    try:
        with open(report) as handle:
            text = handle.read()
    except OSError:
        return "no report"
    match = re.search(r"report_checks -path_delay max.*?Startpoint: (\S+).*?Endpoint: (\S+).*?(-?[\d.]+)\s+slack",
                      text, re.S)
    if not match:
        return "no setup path in the report"
    return f"{match.group(1)} to {match.group(2)}, slack {match.group(3)} ps"


def main():
    build, stage = sys.argv[1], sys.argv[2]
    design = sys.argv[3] if len(sys.argv) > 3 else "gemm_tile"
    stem, prefix, report = STAGES[stage]
    base = os.path.join(build, "{}", "asap7", design, "base")
    with open(os.path.join(base.format("logs"), stem + ".json")) as handle:
        metrics = json.load(handle)

    def figure(name, digits=1):
        value = metrics.get(f"{prefix}__{name}")
        return "n/a" if value is None else f"{value:.{digits}f}"

    scan = "n/a"
    for log in sorted(glob.glob(os.path.join(base.format("logs"), "2_1_floorplan.log"))):
        with open(log) as handle:
            found = re.search(r"scan_swap: (\d+) flops", handle.read())
            scan = found.group(1) if found else scan
    gates = 0
    cells_file = os.path.join(build, "synth", "cells.txt")
    if os.path.exists(cells_file):
        with open(cells_file) as handle:
            gates = sum(int(line.split()[0]) for line in handle if "ICG" in line)

    lines = [f"{design} after {stage}, {datetime.datetime.now():%Y-%m-%d %H:%M}"]
    if stage == "route":
        markers = os.path.join(base.format("reports"), report)
        with open(markers) as handle:
            count = sum(1 for line in handle if line.startswith("violation type"))
        lines += [f"router violations {count}, wire length {figure('route__wirelength', 0)} um"]
    else:
        cells = metrics.get(prefix + "__design__instance__count")
        fill = metrics.get(prefix + "__design__instance__count__class:fill_cell", 0)
        lines += [
            f"cells {'n/a' if cells is None else cells - fill} without fill"
            f" (scan flops {scan}, clock gates {gates}),"
            f" utilization {figure('design__instance__utilization', 3)}",
            f"setup WNS {figure('timing__setup__ws')} ps, TNS {figure('timing__setup__tns')} ps",
            f"hold WNS {figure('timing__hold__ws')} ps, TNS {figure('timing__hold__tns')} ps",
            f"worst path {worst_path(os.path.join(base.format('reports'), report))}",
        ]
    with open(os.path.join(build, "STATUS.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
