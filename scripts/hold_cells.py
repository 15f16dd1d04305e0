#!/usr/bin/env python3
"""Hold-repair cells of one routed level, counted by what they sit on.

Reads the level's routed netlist and the Liberty views of every cell in it, finds the cells that
hold repair inserted (instances named hold<N>, the repair's own naming), and follows each one to
the driver ahead of it and to the loads after it, through any other repair cells. Each is put
into the first class that fits:

  scan_hop        a register's Q or QN to the SI pin of a register of the same level
  scan_level      a chain's hop across the level's edge (a port, or a hardened block's pin)
  sram_pin        at least one load is a pin of an SRAM macro
  level_input     the path starts at an input port of the level (tile or engine inputs)
  from_block      the path starts at a hardened block's output pin (the engine's tiles)
  reg_to_reg      the path starts at registers or macro outputs and ends at a register's D,
                  an enable or another register pin of this level
  into_block      the path starts at registers or macro outputs and ends at a hardened block's
                  input pin (the engine's tiles)
  other           anything else, such as paths to output ports

With --power (sign-off's per-instance power table, power/instances.tsv) each class gets its
internal, switching and leakage power. With --hops (scripts/hold_hops.tcl's table) the scan hops
get their slack before repair and their clock skew.

Every input must read cleanly: an unknown cell, a pin without a direction, an empty table or a
line that can't be parsed ends the script with status 1 and no figures.
"""

import argparse
import csv
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_verilog  # noqa: E402

CLASSES = ["scan_hop", "scan_level", "sram_pin", "level_input", "from_block", "reg_to_reg", "into_block",
           "other"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


class CheckError(Exception):
    pass


# Liberty: cell name -> {"area": float, "pins": {pin: direction}, "buses": {bus: direction},
#                        "sequential": bool}
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    stack = []
    found = 0
    for match in re.finditer(r'(\w+)\s*\(([^(){};]*)\)\s*\{|\}|(\w+)[ \t]*:[ \t]*"?([^";\n]*)"?[ \t]*;?', text):
        if match.group(0) == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cells[name] = {"area": None, "pins": {}, "buses": {}, "sequential": False,
                               "library": os.path.basename(path)}
                found += 1
            elif group in ("ff", "latch", "memory") and _cell_of(stack):
                cells[_cell_of(stack)]["sequential"] = True
            continue
        attribute, value = match.group(3), match.group(4).strip()
        cell = _cell_of(stack)
        if cell is None or not stack:
            continue
        group, name = stack[-1]
        if attribute == "area" and group == "cell":
            cells[cell]["area"] = float(value)
        elif attribute == "direction" and group in ("pin", "bus"):
            inner = [g for g, _ in stack]
            if group == "pin" and "bus" in inner:
                continue
            key = "pins" if group == "pin" else "buses"
            cells[cell][key][name] = value
    if not found:
        raise CheckError(f"{path}: no cell read")


def _cell_of(stack):
    for group, name in stack:
        if group == "cell":
            return name
    return None


def pin_direction(cells, master, pin):
    cell = cells[master]
    if pin in cell["pins"]:
        return cell["pins"][pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    if base in cell["buses"]:
        return cell["buses"][base]
    if base in cell["pins"]:
        return cell["pins"][base]
    raise CheckError(f"cell {master} has no pin {pin} in its Liberty view")


def flat_top(path):
    modules = read_verilog(path)
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {sorted(tops)}")
    top = modules[tops[0]]
    nested = sorted({master for master, _, _ in top.instances if master in modules})
    if nested:
        raise CheckError(f"{path}: the netlist is not flat ({', '.join(nested[:3])})")
    return top


class Level:
    def __init__(self, netlist, cells, macro_kind):
        self.top = flat_top(netlist)
        self.cells = cells
        self.macro_kind = macro_kind          # master -> "sram" or "block"
        self.master = {}
        self.drivers = {}                     # net -> (instance, pin) or ("<port>", name)
        self.loads = {}                       # net -> [(instance, pin)]
        self.pins_of = {}                     # instance -> {pin: net}
        ports_in = set()
        ports_out = set()
        for port in self.top.ports:
            for bit in self.top.port_bits(port):
                direction = self.top.direction.get(port)
                if direction == "input":
                    ports_in.add(bit)
                    self.drivers[bit] = ("<port>", bit)
                elif direction == "output":
                    ports_out.add(bit)
                    self.loads.setdefault(bit, []).append(("<port>", bit))
                else:
                    raise CheckError(f"port {port} has direction {direction}")
        for master, name, pins in self.top.instances:
            if master not in cells:
                raise CheckError(f"instance {name}: cell {master} is in no Liberty view given")
            self.master[name] = master
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
                for pin_bit, net in zip(names, bits):
                    if net is None or net.startswith("const:"):
                        continue
                    connections[pin_bit] = net
                    direction = pin_direction(cells, master, pin_bit)
                    if direction == "output":
                        self.drivers[net] = (name, pin_bit)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
                    else:
                        raise CheckError(f"{name}/{pin_bit}: direction {direction}")
            self.pins_of[name] = connections
        # Assigns join nets: follow them as wires
        self.alias = {}
        for left, right in self.top.assigns:
            for l_bit, r_bit in zip(left, right):
                if not r_bit.startswith("const:"):
                    self.alias.setdefault(r_bit, []).append(l_bit)
        self.ports_in = ports_in
        self.ports_out = ports_out
        self.start_memo = {}

    def kind(self, instance):
        master = self.master[instance]
        if master in self.macro_kind:
            return self.macro_kind[master]
        if self.cells[master]["sequential"]:
            return "register"
        return "logic"

    def net_loads(self, net):
        found = list(self.loads.get(net, []))
        for other in self.alias.get(net, []):
            found.extend(self.net_loads(other))
        return found

    def net_driver(self, net):
        if net in self.drivers:
            return self.drivers[net]
        for right, lefts in self.alias.items():
            if net in lefts:
                return self.net_driver(right)
        return None

    def input_net(self, instance):
        inputs = [net for pin, net in self.pins_of[instance].items()
                  if pin_direction(self.cells, self.master[instance], pin) == "input"]
        if len(inputs) != 1:
            raise CheckError(f"repair cell {instance} has {len(inputs)} inputs")
        return inputs[0]

    def output_net(self, instance):
        outputs = [net for pin, net in self.pins_of[instance].items()
                   if pin_direction(self.cells, self.master[instance], pin) == "output"]
        if len(outputs) != 1:
            raise CheckError(f"repair cell {instance} has {len(outputs)} outputs")
        return outputs[0]

    def starts(self, net, depth=0):
        """Kinds of the timing startpoints behind a net: port, register, sram, block."""
        if net in self.start_memo:
            return self.start_memo[net]
        self.start_memo[net] = set()
        driver = self.net_driver(net)
        found = set()
        if driver is None:
            found.add("undriven")
        elif driver[0] == "<port>":
            found.add("port")
        else:
            instance = driver[0]
            kind = self.kind(instance)
            if kind == "logic":
                for pin, in_net in self.pins_of[instance].items():
                    if pin_direction(self.cells, self.master[instance], pin) == "input":
                        found |= self.starts(in_net, depth + 1)
            else:
                found.add(kind)
        self.start_memo[net] = found
        return found


def classify(level, repair):
    """Class of every repair cell, and the scan hops that carry them."""
    result = {}
    hops = {}
    details = {}
    for cell in sorted(repair):
        # Back to the first driver that is not a repair cell
        net = level.input_net(cell)
        seen = {cell}
        while True:
            driver = level.net_driver(net)
            if driver is None or driver[0] == "<port>" or driver[0] not in repair:
                break
            if driver[0] in seen:
                raise CheckError(f"repair cells {driver[0]} and {cell} form a loop")
            seen.add(driver[0])
            net = level.input_net(driver[0])
        root_net, root = net, driver
        # Forward to every load that is not a repair cell
        sinks = []
        stack = [level.output_net(cell)]
        visited = set()
        while stack:
            out = stack.pop()
            if out in visited:
                continue
            visited.add(out)
            for instance, pin in level.net_loads(out):
                if instance in repair:
                    stack.append(level.output_net(instance))
                else:
                    sinks.append((instance, pin))
        if not sinks:
            raise CheckError(f"repair cell {cell} drives no load")
        sink_kinds = set()
        for instance, pin in sinks:
            if instance == "<port>":
                sink_kinds.add("port")
            else:
                kind = level.kind(instance)
                sink_kinds.add(kind + ("_si" if kind == "register" and pin == "SI" else ""))
        starts = level.starts(root_net)
        root_kind = "port" if root is None or root[0] == "<port>" else level.kind(root[0])
        scan_pins = all(pin.startswith("scan_out") if instance == "<port>" else
                        (level.kind(instance) == "block" and pin.startswith("scan_in"))
                        for instance, pin in sinks)
        if sink_kinds == {"register_si"} and root_kind == "register":
            klass = "scan_hop"
            for instance, pin in sinks:
                hops.setdefault((root[0], instance), set()).add(cell)
        elif "register_si" in sink_kinds or (scan_pins and root_kind in ("register", "block")):
            klass = "scan_level"
        elif "sram" in sink_kinds:
            klass = "sram_pin"
        elif "port" in starts or "undriven" in starts:
            klass = "level_input"
        elif "block" in starts:
            klass = "from_block"
        elif sink_kinds <= {"register", "logic"}:
            klass = "reg_to_reg"
        elif sink_kinds == {"block"}:
            klass = "into_block"
        else:
            klass = "other"
        result[cell] = klass
        details[cell] = (klass, "/".join(root) if root else "-", sorted(starts),
                         " ".join(f"{i}/{p}" for i, p in sorted(sinks)[:4]),
                         [p if i == "<port>" else f"{i}/{p}" for i, p in sinks])
    return result, hops, details


def read_power(path, repair):
    table = {}
    with open(path) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise CheckError(f"{path}: header {header}, expected {expected}")
        totals = [0.0, 0.0, 0.0]
        rows = 0
        for row in reader:
            if len(row) != 6:
                raise CheckError(f"{path}: can't read line {reader.line_num}")
            try:
                values = [float(x) for x in row[2:5]]
            except ValueError:
                raise CheckError(f"{path}: can't read line {reader.line_num}") from None
            rows += 1
            totals = [a + b for a, b in zip(totals, values)]
            table[row[0]] = values
    if not rows:
        raise CheckError(f"{path}: no instance")
    missing = [cell for cell in repair if cell not in table]
    if missing:
        raise CheckError(f"{path}: {len(missing)} repair cells have no power, {missing[:3]} among them")
    return table, totals


def read_hops(path):
    hops = []
    with open(path) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        expected = ["launch", "capture", "slack_ps", "repair_delay_ps", "launch_clock_ps", "capture_clock_ps"]
        if header != expected:
            raise CheckError(f"{path}: header {header}, expected {expected}")
        for row in reader:
            if len(row) != 6:
                raise CheckError(f"{path}: can't read line {reader.line_num}")
            try:
                values = [float(x) for x in row[2:]]
            except ValueError:
                raise CheckError(f"{path}: can't read line {reader.line_num}") from None
            hops.append((row[0], row[1], *values))
    if not hops:
        raise CheckError(f"{path}: no scan hop")
    return hops


def read_ends(path):
    found = {}
    with open(path) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header != ["pin", "slack_ps", "repair_delay_ps"]:
            raise CheckError(f"{path}: header {header}")
        for row in reader:
            if len(row) != 3:
                raise CheckError(f"{path}: can't read line {reader.line_num}")
            if row[1:] == ["none", "none"]:
                found[row[0]] = None
                continue
            try:
                found[row[0]] = (float(row[1]), float(row[2]))
            except ValueError:
                raise CheckError(f"{path}: can't read line {reader.line_num}") from None
    if not found:
        raise CheckError(f"{path}: no end")
    return found


def quantiles(values, points=(0.0, 0.1, 0.5, 0.9, 1.0)):
    ordered = sorted(values)
    return [ordered[min(len(ordered) - 1, int(round(p * (len(ordered) - 1))))] for p in points]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty view (repeat)")
    parser.add_argument("--sram", action="append", default=[], help="master that is an SRAM macro")
    parser.add_argument("--block", action="append", default=[], help="master that is a hardened block")
    parser.add_argument("--pattern", default=r"^hold\d+$", help="names of hold-repair instances")
    parser.add_argument("--delay-cells", default=r"^HB\dxp67_",
                        help="masters of delay cells, which other instances count as resized by hold repair")
    parser.add_argument("--power", help="sign-off's power/instances.tsv for the same layout")
    parser.add_argument("--hops", help="scripts/hold_hops.tcl's table for the same layout")
    parser.add_argument("--label", required=True, help="name of the level and run, for the report")
    parser.add_argument("--json", help="write the figures here too")
    parser.add_argument("--list", help="write each repair cell's class, driver and loads here")
    parser.add_argument("--ends-list", help="write every load of a repair cell here, one a line, for hold_hops.tcl")
    parser.add_argument("--ends", help="hold_hops.tcl's table of those loads, for each class's slack before repair")
    args = parser.parse_args()

    try:
        cells = {}
        for lib in args.lib:
            read_liberty(lib, cells)
        macro_kind = {name: "sram" for name in args.sram}
        macro_kind.update({name: "block" for name in args.block})
        for name in macro_kind:
            if name not in cells:
                raise CheckError(f"macro {name} is in no Liberty view given")
        level = Level(args.netlist, cells, macro_kind)
        pattern = re.compile(args.pattern)
        repair = {name for name in level.master if pattern.match(name)}
        classes, hops, details = classify(level, repair)
        if args.ends_list:
            with open(args.ends_list, "w") as listing:
                for pin in sorted({pin for d in details.values() for pin in d[4]}):
                    listing.write(pin + "\n")
        if args.list:
            with open(args.list, "w") as listing:
                listing.write("cell\tclass\tdriver\tstarts\tloads\n")
                for cell in sorted(details):
                    klass, root, starts, sinks, _ = details[cell]
                    listing.write(f"{cell}\t{klass}\t{root}\t{','.join(starts)}\t{sinks}\n")

        def area(name):
            value = cells[level.master[name]]["area"]
            if value is None:
                raise CheckError(f"cell {level.master[name]} has no area")
            return value

        standard = [name for name, master in level.master.items()
                    if master not in macro_kind and not PHYSICAL_ONLY.match(master)]
        figures = {
            "label": args.label,
            "netlist": args.netlist,
            "cells": len(standard),
            "cell_area_um2": round(sum(area(n) for n in standard), 3),
            "repair_cells": len(repair),
            "repair_area_um2": round(sum(area(n) for n in repair), 3),
            "classes": {},
        }
        power = None
        if args.power:
            power, totals = read_power(args.power, repair)
            figures["power_total_mw"] = {k: round(v * 1e3, 4) for k, v in
                                         zip(["internal", "switching", "leakage"], totals)}
        for klass in CLASSES:
            members = [n for n, k in classes.items() if k == klass]
            entry = {"cells": len(members), "area_um2": round(sum(area(n) for n in members), 3)}
            if power is not None:
                sums = [sum(power[n][i] for n in members) for i in range(3)]
                entry["power_uw"] = {k: round(v * 1e6, 3) for k, v in
                                     zip(["internal", "switching", "leakage"], sums)}
            figures["classes"][klass] = entry
        delay = re.compile(args.delay_cells)
        resized = sorted(name for name, master in level.master.items()
                         if name not in repair and delay.match(master))
        figures["resized_to_delay_cells"] = len(resized)
        figures["resized_to_delay_cells_area_um2"] = round(sum(area(n) for n in resized), 3)
        figures["scan_hops_repaired"] = len(hops)
        figures["cells_per_repaired_hop"] = round(
            figures["classes"]["scan_hop"]["cells"] / len(hops), 2) if hops else 0.0

        if args.hops:
            rows = read_hops(args.hops)
            before = [r[2] - r[3] for r in rows]
            skew = [r[5] - r[4] for r in rows]
            repaired = [r for r in rows if r[3] > 0]
            figures["hops"] = {
                "count": len(rows),
                "repaired": len(repaired),
                "slack_before_ps_q": [round(x, 1) for x in quantiles(before)],
                "skew_ps_q": [round(x, 1) for x in quantiles(skew)],
                "skew_repaired_ps_q": [round(x, 1) for x in quantiles([r[5] - r[4] for r in repaired])]
                if repaired else [],
                "slack_before_repaired_ps_q": [round(x, 1) for x in quantiles([r[2] - r[3] for r in repaired])]
                if repaired else [],
            }
        if args.ends:
            timed = read_ends(args.ends)
            by_class = {}
            for cell, d in details.items():
                for pin in d[4]:
                    if pin not in timed:
                        raise CheckError(f"{args.ends}: no line for {pin}")
                    by_class.setdefault(d[0], {})[pin] = timed[pin]
            figures["ends"] = {}
            for klass, pins in by_class.items():
                rows = [v for v in pins.values() if v is not None]
                entry = {"ends": len(pins), "timed": len(rows)}
                if rows:
                    entry["slack_after_ps_q"] = [round(x, 1) for x in quantiles([r[0] for r in rows])]
                    entry["slack_before_ps_q"] = [round(x, 1) for x in quantiles([r[0] - r[1] for r in rows])]
                figures["ends"][klass] = entry
    except (CheckError, NetlistError, OSError) as error:
        print(f"hold_cells: FAIL, {error}")
        return 1

    print(f"hold_cells {args.label}: {figures['repair_cells']} repair cells, "
          f"{figures['repair_area_um2']:.1f} um2, of {figures['cells']} cells and "
          f"{figures['cell_area_um2']:.1f} um2")
    header = f"  {'class':<12} {'cells':>6} {'area um2':>9}"
    if power is not None:
        header += f" {'internal uW':>11} {'switching uW':>12} {'leakage uW':>10}"
    print(header)
    for klass in CLASSES:
        entry = figures["classes"][klass]
        line = f"  {klass:<12} {entry['cells']:>6} {entry['area_um2']:>9.1f}"
        if power is not None:
            p = entry["power_uw"]
            line += f" {p['internal']:>11.2f} {p['switching']:>12.2f} {p['leakage']:>10.3f}"
        print(line)
    if power is not None:
        t = figures["power_total_mw"]
        print(f"  level power from the table: internal {t['internal']:.3f}, switching {t['switching']:.3f}, "
              f"leakage {t['leakage']:.4f} mW")
    print(f"  other cells made delay cells by hold repair: {figures['resized_to_delay_cells']}, "
          f"{figures['resized_to_delay_cells_area_um2']:.1f} um2")
    print(f"  scan hops with repair: {figures['scan_hops_repaired']}, "
          f"{figures['cells_per_repaired_hop']} cells each")
    if "hops" in figures:
        h = figures["hops"]
        print(f"  scan hops timed: {h['count']}, {h['repaired']} with repair delay")
        print(f"  hold slack before repair, ps (min, 10%, median, 90%, max): {h['slack_before_ps_q']}")
        print(f"  capture minus launch clock, ps (same points): {h['skew_ps_q']}")
        if h["repaired"]:
            print(f"  on repaired hops: slack before {h['slack_before_repaired_ps_q']}, "
                  f"skew {h['skew_repaired_ps_q']}")
    if "ends" in figures:
        print("  loads of repair cells, hold slack at the fast corner, ps (min, 10%, median, 90%, max):")
        for klass in CLASSES:
            entry = figures["ends"].get(klass)
            if entry and entry["timed"]:
                print(f"  {klass:<12} {entry['timed']:>5} timed: before repair {entry['slack_before_ps_q']}, "
                      f"after {entry['slack_after_ps_q']}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(figures, out, indent=1)
    print(f"hold_cells {args.label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
