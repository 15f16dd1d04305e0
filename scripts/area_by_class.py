#!/usr/bin/env python3
"""Cell area of a gate-level netlist by cell class, threshold flavour and endpoint group.

    area_by_class.py --netlist NET.v --lef CELLS.lef [--lef ...] [--top NAME] [--out REPORT]

Each instance is sized from the LEF macro of its master. The classes are registers, clock gates,
full and half adders (FA, HA, MAJ), XOR and XNOR, inverters, buffers split into clock-tree,
hold-repair, port, timing-repair and synthesized ones, the kit's delay cells, tie cells, other
logic, and physical cells (taps, fill, decap), which are listed but left out of the total.

A combinational cell belongs to the endpoint groups that its outputs reach through other
combinational cells before a register, a clock gate or an output port. A group is a register's
name with its row and column prefix, bit index and synthesis suffix taken off, so that
``g_row[1].g_col[3].u_pe.sum_out[7]$_DFF_P_`` is ``u_pe.sum_out``. A cell that reaches several
groups is split between them in equal shares, and the report gives the shared area apart.

The script stops with an error on a master that no LEF gives, on a statement it cannot parse and
on a netlist without instances, so that no figure comes from a partial read.
"""

import argparse
import collections
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def read_lef(paths):
    """Masters by name: (area in um2, set of output pins)."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        size = None
        outputs = set()
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, pin, size, outputs = words[1], None, None, set()
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    size = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1].startswith("OUTPUT"):
                        outputs.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        if size is None:
                            raise SystemExit(f"area_by_class: macro {name} in {path} has no SIZE")
                        masters[name] = (size, outputs)
                        name = None
    if not masters:
        raise SystemExit("area_by_class: no macro in the LEF files")
    return masters


IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(" + IDENT + r")\s*\(\s*([^()]*?)\s*\)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path, top):
    """Instances of the top module: list of (name, master, {pin: net})."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+(" + IDENT + r")(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise SystemExit(f"area_by_class: no module in {path}")
    body = None
    for name, content in modules:
        if top is None or name == top:
            body = content
            break
    if body is None:
        raise SystemExit(f"area_by_class: module {top} is not in {path}")
    instances = []
    aliases = []
    statements = body.split(";")[1:]  # the first holds the port list
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
            if not match:
                raise SystemExit(f"area_by_class: cannot parse '{statement[:80]}'")
            aliases.append((match.group(1), match.group(2)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"area_by_class: cannot parse '{statement[:80]}'")
        master, name, ports = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(ports):
            pins[pin] = net.strip()
        instances.append((name.lstrip("\\"), master, pins))
    if not instances:
        raise SystemExit(f"area_by_class: no instance in {path}")
    return instances, aliases


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def cell_class(name, master):
    base = master.split("_ASAP7")[0]
    if base.startswith(PHYSICAL):
        return "physical"
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith(("FA", "HA", "MAJ")):
        return "adder (FA, HA, MAJ)"
    if base.startswith(("XOR", "XNOR")):
        return "xor"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith("HB"):
        return "delay cell"
    if base.startswith(("BUF", "INV")):
        kind = "inverter" if base.startswith("INV") else "buffer"
        if name.startswith(("clkbuf", "clkload", "cts")):
            return "clock tree " + kind
        if name.startswith("hold"):
            return "hold " + kind
        if name.startswith(("input", "output")):
            return "port buffer"
        if name.startswith(("rebuffer", "split", "wire", "max_cap", "max_length", "place", "rsz")):
            return "repair " + kind
        return kind
    return "other logic"


def group_of(register):
    name = register.lstrip("\\")
    name = re.sub(r"^g_row\[\d+\]\.g_col\[\d+\]\.", "", name)
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\.u_icg$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    instances, aliases = read_netlist(args.netlist, args.top)

    # Nets joined by assignments count as one
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    cells = {}
    loads = collections.defaultdict(list)
    for name, master, pins in instances:
        if master not in masters:
            raise SystemExit(f"area_by_class: master {master} of {name} is in no LEF")
        area, outputs = masters[master]
        cells[name] = (master, area, cell_class(name, master), pins, outputs)
        for pin, net in pins.items():
            if pin not in outputs and net:
                loads[find(net)].append(name)

    sequential = {"register", "clock gate", "physical"}

    # Endpoint groups of each combinational cell, by a memoized forward walk
    reach = {}

    def walk(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in reach and not done:
                continue
            master, area, kind, pins, outputs = cells[name]
            nets = [find(pins[p]) for p in outputs if p in pins and pins[p]]
            followers = [load for net in nets for load in loads.get(net, [])]
            if not done:
                reach[name] = None  # being walked
                stack.append((name, True))
                for load in followers:
                    if cells[load][2] not in sequential and load not in reach:
                        stack.append((load, False))
                continue
            groups = set()
            for load in followers:
                if cells[load][2] in sequential:
                    groups.add(group_of(load))
                elif reach.get(load):
                    groups |= reach[load]
            if not followers:
                groups.add("(output port or unread)")
            reach[name] = frozenset(groups)

    for name, (master, area, kind, pins, outputs) in cells.items():
        if kind not in sequential and name not in reach:
            walk(name)

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_flavour = collections.defaultdict(lambda: [0, 0.0])
    by_group = collections.defaultdict(float)
    group_registers = collections.defaultdict(float)
    shared = 0.0
    physical = [0, 0.0]
    total = [0, 0.0]
    for name, (master, area, kind, pins, outputs) in cells.items():
        if kind == "physical":
            physical[0] += 1
            physical[1] += area
            continue
        total[0] += 1
        total[1] += area
        by_class[kind][0] += 1
        by_class[kind][1] += area
        by_flavour[flavour(master)][0] += 1
        by_flavour[flavour(master)][1] += area
        if kind in sequential:
            group_registers[group_of(name)] += area
            continue
        groups = reach.get(name) or frozenset(["(unreached)"])
        if len(groups) > 1:
            shared += area
        for group in groups:
            by_group[group] += area / len(groups)

    lines = []
    title = f"Cell area of {args.netlist.split('/')[-1]}" + (f" ({args.label})" if args.label else "")
    lines.append(f"# {title}; generated by scripts/area_by_class.py")
    lines.append(f"cells {total[0]} area_um2 {total[1]:.1f} physical {physical[0]} {physical[1]:.1f}")
    lines.append("")
    lines.append("class                         cells    area_um2   share")
    for kind, (count, area) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        lines.append(f"{kind:28s} {count:6d} {area:11.1f} {100 * area / total[1]:6.1f}%")
    lines.append("")
    lines.append("flavour                       cells    area_um2   share")
    for kind, (count, area) in sorted(by_flavour.items()):
        lines.append(f"{kind:28s} {count:6d} {area:11.1f} {100 * count / total[0]:6.1f}% of cells")
    lines.append("")
    lines.append("endpoint group             logic_um2  registers_um2")
    for group in sorted(set(by_group) | set(group_registers), key=lambda g: -by_group.get(g, 0.0)):
        lines.append(f"{group:26s} {by_group.get(group, 0.0):10.1f} {group_registers.get(group, 0.0):13.1f}")
    lines.append(f"{'(of the logic, shared)':26s} {shared:10.1f}")
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)


if __name__ == "__main__":
    main()
