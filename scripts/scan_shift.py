#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write a testbench that shifts a pattern through them."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, open_text, read_verilog  # noqa: E402

FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
PATTERN_BITS = 64
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")
SPARE_FLOP_KIND = re.compile(r"^sdf[hl]x\d")


class ChainError(Exception):
    pass


# Kit models

def kit_modules(model_dir):
    """{module: text} and [primitive texts] from the kit's behavioural models."""
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(model_dir)):
        if not name.endswith(".v") or name == "dff.v":
            continue
        with open(os.path.join(model_dir, name)) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\S+?)\s*[(;].*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group())
    if not modules:
        raise ChainError(f"no cell models in {model_dir}")
    return modules, list(primitives.values())


def header_ports(text):
    """Ordered (name, direction, width) of a behavioural model's module."""
    match = re.match(r"module\s+[^\s(;]+\s*\(([^)]*)\)\s*;", text, re.S)
    order = [p.strip() for p in match.group(1).split(",") if p.strip()] if match else []
    direction = {}
    width = {}
    for decl in re.finditer(r"^\s*(input|output|inout)\s+(?:reg\s+|wire\s+)?(\[[^\]]+\]\s*)?([^;]+);",
                            text, re.M):
        for name in decl.group(3).split(","):
            direction[name.strip()] = decl.group(1)
            width[name.strip()] = decl.group(2)
    for name in order:
        if name not in direction:
            raise ChainError(f"no direction for port {name} in {text[:60]!r}")
    return [(name, direction[name], width[name]) for name in order]


# Connectivity

class Level:
    """One module of a netlist with its nets joined across assigns."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ChainError(f"assign of unequal widths in {module.name}")
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = defaultdict(list)      # net -> [(instance, pin)]
        self.driver = {}                    # net -> (instance, pin)
        self.pins = {}                      # (instance, pin) -> net
        self.sources = {}                   # net -> (port, inverted), once traced
        self.master = {}
        for master, name, connections in module.instances:
            self.master[name] = master
            pins = directions.get(master)
            if pins is None:
                raise ChainError(f"no model gives the pins of {master} ({name})")
            for pin, bits in connections.items():
                if pin not in pins:
                    raise ChainError(f"{master} has no pin {pin} ({name})")
                # An open pin such as a spare's .QN() is on no net.
                if not bits:
                    continue
                direction, width = pins[pin]
                if len(bits) == 1 and width <= 1:
                    keys = [(name, pin)]
                elif len(bits) == width:
                    keys = [(name, f"{pin}[{width - 1 - i}]") for i in range(width)]
                else:
                    raise ChainError(f"{name}.{pin} has {len(bits)} bits, its model {width}")
                for key, bit in zip(keys, bits):
                    net = self.find(bit)
                    self.pins[key] = net
                    if direction == "output":
                        if net in self.driver:
                            raise ChainError(f"net {net} has two drivers")
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)
        self.port_of = defaultdict(list)
        for port in module.ports:
            for bit in module.port_bits(port):
                self.port_of[self.find(bit)].append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("const:"):
                a, b = b, a
            self.parent[a] = b

    def net(self, bit):
        return self.find(bit)


def base(master):
    match = FLAVOUR.match(master)
    return match.group(1) if match else master


def first_input(level, instance):
    if (instance, "A") not in level.pins:
        raise ChainError(f"{instance} ({level.master[instance]}) has no input A")
    return level.pins[(instance, "A")]


def source_port(level, net, what):
    """The port that drives a net through buffers, inverters and clock gates, with its inversion."""
    if net not in level.sources:
        level.sources[net] = trace_back(level, net, what)
    return level.sources[net]


def trace_back(level, net, what):
    inverted = False
    for _ in range(256):
        ports = [p for p in level.port_of.get(net, []) if level.module.direction.get(p.split("[")[0]) == "input"]
        if ports:
            return ports[0], inverted
        if net not in level.driver:
            raise ChainError(f"{what}: net {net} has no driver")
        instance, pin = level.driver[net]
        cell = base(level.master[instance])
        if BUFFER.match(cell):
            net = first_input(level, instance)
        elif INVERTER.match(cell):
            net = first_input(level, instance)
            inverted = not inverted
        elif CLOCK_GATE.match(cell):
            test = source_port(level, level.pins[(instance, "SE")], f"{what} through {instance}.SE")
            if test[0] != "scan_en" or test[1]:
                raise ChainError(f"{what}: clock gate {instance} takes its test enable from {test}")
            net = level.pins[(instance, "CLK")]
        else:
            raise ChainError(f"{what}: reaches {instance} ({cell}) on its way back to a port")
    raise ChainError(f"{what}: no port within 256 cells")


# Chains

class Link:
    def __init__(self, kind, name, length, inverted, clock, detail=None):
        self.kind = kind
        self.name = name
        self.length = length
        self.inverted = inverted
        self.clock = clock
        self.detail = detail


def successors(level, net, scan_ports):
    """Scan loads reached from a net through buffers and inverters: [(kind, instance or port, pin, inverted)]."""
    found = []
    stack = [(net, False, 0)]
    while stack:
        net, inverted, depth = stack.pop()
        if depth > 64:
            raise ChainError(f"more than 64 buffers after net {net}")
        for port in level.port_of.get(net, []):
            if port in scan_ports:
                found.append(("port", port, None, inverted))
        for instance, pin in level.loads.get(net, []):
            master = level.master[instance]
            cell = base(master)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, pin, inverted))
            elif master in level.tile_masters and pin.startswith("scan_in["):
                found.append(("tile", instance, pin, inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                out = level.pins.get((instance, "Y"))
                if out is not None:
                    stack.append((out, inverted ^ bool(INVERTER.match(cell)), depth + 1))
    return found


def trace(level, chains, tile_chains=None):
    """Each chain's links, from scan_in[k] to scan_out[k]."""
    tile_chains = tile_chains or {}
    scan_ports = {f"scan_out[{k}]" for k in range(chains)}
    level.tile_masters = set(tile_chains)
    results = []
    seen = {}
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in level.port_of.get(level.net(start), []):
            raise ChainError(f"the netlist has no port {start}")
        net = level.net(start)
        links = []
        inverted = False
        while True:
            found = successors(level, net, scan_ports)
            if not found:
                where = links[-1].name if links else start
                raise ChainError(f"chain {chain} is broken after {where}: net {net} reaches no scan input")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4])
                raise ChainError(f"chain {chain} forks after net {net}: {names}")
            kind, name, pin, flipped = found[0]
            inverted ^= flipped
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends on {name}")
                break
            if name in seen and (kind == "flop" or seen[name] == pin):
                raise ChainError(f"chain {chain} passes {name} again (first in chain {seen[name + pin]})")
            seen[name] = pin
            seen[name + pin] = chain
            if kind == "flop":
                master = level.master[name]
                clock, clock_inverted = source_port(level, level.pins[(name, "CLK")], f"clock of {name}")
                edge = "fall" if base(master).startswith("SDFL") != clock_inverted else "rise"
                enable = source_port(level, level.pins[(name, "SE")], f"scan enable of {name}")
                if enable != ("scan_en", False):
                    raise ChainError(f"{name} takes SE from {enable[0]}{' inverted' if enable[1] else ''}")
                if (name, "QN") in level.pins:
                    net, output_inverted = level.pins[(name, "QN")], True
                elif (name, "Q") in level.pins:
                    net, output_inverted = level.pins[(name, "Q")], False
                else:
                    raise ChainError(f"the output of {name} is unconnected")
                inverted ^= output_inverted
                links.append(Link("flop", name, 1, output_inverted, f"{clock}/{edge}"))
            else:
                index = int(pin[len("scan_in["):-1])
                inner = tile_chains[level.master[name]][index]
                clock, clock_inverted = source_port(level, level.pins[(name, "core_clk")], f"clock of {name}")
                inner_clock = inner["clock"]
                port, edge = inner_clock.split("/")
                if clock_inverted:
                    edge = "fall" if edge == "rise" else "rise"
                out = (name, f"scan_out[{index}]")
                if out not in level.pins:
                    raise ChainError(f"{name}.scan_out[{index}] is unconnected")
                net = level.pins[out]
                inverted ^= inner["inverted"]
                links.append(Link("tile", name, inner["length"], inner["inverted"], f"{clock}/{edge}",
                                  detail=index))
        clocks = sorted({link.clock for link in links})
        if len(clocks) != 1:
            raise ChainError(f"chain {chain} mixes clocks: {', '.join(clocks) or 'none'}")
        results.append({"chain": chain, "links": links, "length": sum(link.length for link in links),
                        "inverted": inverted, "clock": clocks[0]})
    return results


def scan_flops(level):
    return {name for name, master in level.master.items() if SCAN_FLOP.match(base(master))}


# Flops off the chains

def read_used_spares(path):
    if not path:
        return set()
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line)
    return names


def spare_fault(level, name):
    """Why a flop off the chains is not an unused spare, or None if it is one."""
    for pin in ("D", "SI", "SE"):
        net = level.pins.get((name, pin))
        if net is None:
            return f"{pin} is unconnected"
        driver = level.driver.get(net)
        if driver is None or not TIE.match(base(level.master[driver[0]])):
            return f"{pin} is on {net}, not a tie net"
    for pin in ("QN", "Q"):
        net = level.pins.get((name, pin))
        if net is not None and (level.loads.get(net) or level.port_of.get(net)):
            return f"{pin} drives {net}"
    return None


def listing_fault(level, name, flops):
    """Why a listed name is not a spare flop of the level, or None if it is one."""
    match = SPARE_NAME.match(name)
    if not match:
        return f"{name} is not named as a spare (spare_<cluster>_<kind>_<n>)"
    kind = match.group(2)
    if not SPARE_FLOP_KIND.match(kind):
        return f"{name} is a {kind} spare, not a spare flop"
    if name in flops and base(level.master[name]).lower() != kind:
        return f"{name} is a {base(level.master[name])}, not a {kind}"
    return None


def check_off_chain(level, chained, used_spares, path):
    """Fail on a scan flop off the chains unless it is an unused spare or a listed used one."""
    flops = scan_flops(level)
    faults = [fault for fault in (listing_fault(level, name, flops) for name in sorted(used_spares)) if fault]
    if faults:
        raise ChainError(f"{path} lists {len(faults)} names that are no spare flop of "
                         f"{level.module.name}: {faults[0]}")
    unknown = sorted(used_spares - flops)
    if unknown:
        raise ChainError(f"{path} lists {len(unknown)} names that are no scan flop of "
                         f"{level.module.name}, such as {unknown[0]}")
    unused = 0
    faults = []
    for name in sorted(flops - chained - used_spares):
        fault = spare_fault(level, name)
        if fault is None:
            unused += 1
        else:
            faults.append((name, fault))
    if faults:
        name, fault = faults[0]
        raise ChainError(f"{len(faults)} scan flops of {level.module.name} are on no chain, "
                         f"such as {name} ({fault})")
    print(f"  {level.module.name}: {unused} unused spare flops off the chains")


# Testbench

def liberty_models(out_dir, cells, liberty):
    """{cell: Verilog text} from the cells' Liberty functions, for cells the kit has no model for."""
    if not cells:
        return {}
    if not liberty:
        raise ChainError(f"no model for {', '.join(sorted(cells)[:5])}, and no Liberty to make one")
    generated = os.path.join(out_dir, "liberty_cells.v")
    script = os.path.join(out_dir, "liberty_cells.ys")
    with open(script, "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"select {' '.join(sorted(cells))}\n")
        handle.write(f"write_verilog -noattr -selected {generated}\n")
    run = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise ChainError(f"yosys could not model {', '.join(sorted(cells)[:5])}: {run.stderr[-300:]}")
    with open(generated) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^module\s+\\?(\S+?)\s*\(.*?^endmodule", text, re.M | re.S):
        if match.group(1) in cells:
            found[match.group(1)] = match.group()
    if set(cells) - set(found):
        raise ChainError(f"no model for {', '.join(sorted(set(cells) - set(found))[:5])} "
                         f"in the kit or the Liberty files")
    return found


def write_models(out_dir, masters, kit, primitives, generated):
    """One file of cell models for the masters used, with a short delay on every register output."""
    modules = []
    for master in sorted(masters):
        match = FLAVOUR.match(master)
        kit_name = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if master in generated:
            text = generated[master]
            cell = master
        elif kit_name in kit:
            text = re.sub(r"^module\s+[^\s(;]+", f"module {master}", kit[kit_name], count=1)
            cell = match.group(1)
        else:
            raise ChainError(f"no model for {master}")
        if not FLOP.match(cell):
            modules.append(text)
            continue

        # Each register's output is delayed by 10 ps, because a zero-delay clock tree puts the
        # registers' edges of one instant in different delta cycles.
        inner = master + "__kit"
        ports = header_ports(text)
        modules.append(re.sub(r"^module\s+[^\s(;]+", f"module {inner}", text, count=1))
        lines = [f"module {master} ({', '.join(p for p, _, _ in ports)});"]
        for name, direction, width in ports:
            lines.append(f"  {direction} {width or ''}{name};")
        connections = []
        for name, direction, width in ports:
            if direction == "output":
                lines.append(f"  wire {width or ''}{name}__early;")
                lines.append(f"  assign #0.01 {name} = {name}__early;")
                connections.append(f".{name}({name}__early)")
            else:
                connections.append(f".{name}({name})")
        lines.append(f"  {inner} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        modules.append("\n".join(lines))

    path = os.path.join(out_dir, "cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n\n".join(primitives) + "\n\n")
        handle.write("\n\n".join(modules) + "\n")
    return [path]


def write_testbench(path, level, chains, holds, period_ns):
    module = level.module
    clocks = sorted({chain["clock"].split("/")[0] for chain in chains})
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;"]

    # Ports
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if direction == "input":
            value = holds.get(port, "0")
            lines.append(f"  reg {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("")

    # Clocks
    # Each clock starts at its own phase, as the two domains are asynchronous.
    half = period_ns / 2
    for index, clock in enumerate(clocks):
        offset = index * period_ns / (2 * len(clocks) + 1)
        lines.append(f"  initial begin #{offset:.3f}; forever #{half:g} {clock} = ~{clock}; end")
    lines.append("")

    # Chains
    lines.append("  integer failures = 0;")
    lines.append("  integer finished = 0;")
    for chain in chains:
        k = chain["chain"]
        length = chain["length"]
        total = length + PATTERN_BITS
        clock, edge = chain["clock"].split("/")
        capture = "posedge" if edge == "rise" else "negedge"
        drive = "negedge" if edge == "rise" else "posedge"
        lines += [
            f"  // Chain {k}: {length} registers on {chain['clock']}, "
            f"{'inverting' if chain['inverted'] else 'not inverting'}",
            f"  reg sent_{k} [0:{total - 1}];",
            f"  reg [31:0] lfsr_{k} = 32'h{(0x9E3779B9 * (k + 1)) & 0xFFFFFFFF:08x};",
            f"  integer shifts_{k} = 0;",
            f"  integer errors_{k} = 0;",
            f"  initial begin",
            f"    sent_{k}[0] = lfsr_{k}[0];",
            f"    scan_in[{k}] = lfsr_{k}[0];",
            f"  end",
            f"  always @({capture} {clock}) shifts_{k} <= shifts_{k} + 1;",
            f"  always @({drive} {clock}) begin",
            f"    if (shifts_{k} > 0 && shifts_{k} < {total}) begin",
            f"      if (shifts_{k} >= {length}) begin",
            f"        if (scan_out[{k}] !== (sent_{k}[shifts_{k} - {length}] ^ 1'b{int(chain['inverted'])})) begin",
            f"          if (errors_{k} < 4)",
            f"            $display(\"chain {k}: shift %0d gave %b, expected %b\", shifts_{k}, scan_out[{k}],",
            f"                     sent_{k}[shifts_{k} - {length}] ^ 1'b{int(chain['inverted'])});",
            f"          errors_{k} = errors_{k} + 1;",
            f"        end",
            f"      end",
            f"      lfsr_{k} = {{lfsr_{k}[30:0], lfsr_{k}[31] ^ lfsr_{k}[21] ^ lfsr_{k}[1] ^ lfsr_{k}[0]}};",
            f"      sent_{k}[shifts_{k}] = lfsr_{k}[0];",
            f"      scan_in[{k}] = lfsr_{k}[0];",
            f"      if (shifts_{k} == {total - 1}) begin",
            f"        if (errors_{k} != 0) failures = failures + 1;",
            f"        $display(\"chain {k}: %0d of {PATTERN_BITS} bits wrong after {length} shifts\", errors_{k});",
            f"        finished = finished + 1;",
            f"      end",
            f"    end",
            f"  end",
            "",
        ]

    longest = max(chain["length"] for chain in chains) + PATTERN_BITS
    limit = (longest + 10) * period_ns
    lines += [
        "  // Verdict",
        "  initial begin",
        f"    wait (finished == {len(chains)});",
        "    if (failures == 0)",
        f"      $display(\"scan_shift: PASS, {len(chains)} chains, {PATTERN_BITS} bits through each\");",
        "    else begin",
        f"      $display(\"scan_shift: FAIL, %0d of {len(chains)} chains gave a wrong pattern\", failures);",
        "      $error(\"scan chains\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #{limit:g};",
        f"    $display(\"scan_shift: FAIL, time-out with %0d of {len(chains)} chains done\", finished);",
        "    $error(\"time-out\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def parse_pairs(items, what):
    found = {}
    for item in items or []:
        if "=" not in item:
            raise ChainError(f"{what} wants NAME=VALUE, got {item}")
        key, value = item.split("=", 1)
        found[key] = value
    return found


def tile_grid(names, level):
    """Tile instance names by column, each column from row 0 down, from their u_tile_ROW_COLUMN names."""
    places = {}
    for name in names:
        match = re.fullmatch(r"u_tile_(\d+)_(\d+)", name)
        if not match:
            raise ChainError(f"tile {name} of {level} is not named u_tile_ROW_COLUMN")
        places[tuple(int(number) for number in match.groups())] = name
    if not places:
        raise ChainError(f"{level} holds no tiles")
    rows = 1 + max(row for row, _ in places)
    columns = 1 + max(column for _, column in places)
    if len(places) != rows * columns:
        raise ChainError(f"the {len(places)} tiles of {level} don't fill a grid of {rows} rows and {columns} columns")
    return [[places[(row, column)] for row in range(rows)] for column in range(columns)]


def top_module(modules, path):
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ChainError(f"{path}: expected one top module, found {sorted(tops)}")
    return modules[tops[0]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, where the level holds tiles")
    parser.add_argument("--tile-chains", type=int, default=2)
    parser.add_argument("--tile-copies", type=int, default=16)
    parser.add_argument("--tile-columns", action="store_true",
                        help="chain 2j + c must run down tile column j through each tile's chain c "
                             "(tiles named u_tile_ROW_COLUMN)")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-model", action="append", default=[],
                        help="MASTER=FILE, a model of a macro other than the tile")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty files for the cells that the kit has no model for")
    parser.add_argument("--clock", action="append", help="CHAIN=PORT, the clock a chain must use")
    parser.add_argument("--length", action="append", help="CHAIN=N, the length a chain must have")
    parser.add_argument("--listing", help="folder of the flow's scan_chain_N.txt, which each chain must follow")
    parser.add_argument("--hold", action="append", default=["scan_en=1"],
                        help="PORT=VALUE, an input held during the shift (others are 0)")
    parser.add_argument("--used-spares", help="spare flops of the level in use, one name a line")
    parser.add_argument("--tile-used-spares", help="spare flops of the tile in use, one name a line")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period, ns")
    parser.add_argument("--out", required=True, help="folder for the testbench and its file list")
    parser.add_argument("--models-only", action="store_true",
                        help="write the cell models and a file list of the netlists, and trace nothing")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        kit, primitives = kit_modules(args.models)
        macro_models = parse_pairs(args.macro_model, "--macro-model")
        expected_clocks = {int(k): v for k, v in parse_pairs(args.clock, "--clock").items()}
        expected_lengths = {int(k): int(v) for k, v in parse_pairs(args.length, "--length").items()}
        holds = parse_pairs(args.hold, "--hold")

        # Pin directions
        directions = {}
        for name, text in kit.items():
            match = FLAVOUR.match(name)
            ports = {p: (d, 1) for p, d, _ in header_ports(text)}
            for flavour in ("R", "L", "SL", "SRAM"):
                directions[f"{match.group(1)}_ASAP7_75t_{flavour}" if match else name] = ports

        netlists = [args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])
        modules = {}
        tops = []
        for path in netlists:
            found = read_verilog(path)
            if any(master in found for module in found.values() for master, _, _ in module.instances):
                raise ChainError(f"{path} is hierarchical; write the level flat")
            tops.append(top_module(found, path))
            modules.update(found)
        top = tops[0]
        tile = tops[1] if args.tile_netlist else None

        masters = {master for module in modules.values() for master, _, _ in module.instances}
        macros = {m for m in masters if m not in directions and (tile is None or m != tile.name)}
        unknown = {m for m in macros if m not in macro_models and not FLAVOUR.match(m)}
        if unknown:
            raise ChainError(f"no model for the macros {', '.join(sorted(unknown))}: name them with --macro-model")
        generated = liberty_models(args.out, {m for m in macros if FLAVOUR.match(m)}, args.liberty)
        for cell, text in generated.items():
            directions[cell] = {p: (d, 1) for p, d, _ in header_ports(text)}
        for cell in macros:
            if cell in macro_models:
                text = open(macro_models[cell]).read()
                model = re.search(rf"module\s+{re.escape(cell)}\b.*?endmodule", text, re.S)
                if not model:
                    raise ChainError(f"{macro_models[cell]} holds no module {cell}")
                widths = {}
                for decl in re.finditer(r"(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]|"
                                        r"\[\s*([A-Z_]+)\s*-\s*1\s*:\s*0\s*\])?\s*(\w+)", model.group()):
                    if decl.group(2):
                        widths[decl.group(5)] = (decl.group(1), abs(int(decl.group(2)) - int(decl.group(3))) + 1)
                    elif decl.group(4):
                        size = re.search(rf"parameter\s+{decl.group(4)}\s*=\s*(\d+)", model.group())
                        widths[decl.group(5)] = (decl.group(1), int(size.group(1)) if size else 0)
                    else:
                        widths[decl.group(5)] = (decl.group(1), 1)
                directions[cell] = widths
        if tile:
            directions[tile.name] = {
                p: (tile.direction[p], len(tile.port_bits(p))) for p in tile.ports}
        cells = {m for m in masters if m not in macro_models and (tile is None or m != tile.name)}
        if args.models_only:
            files = write_models(args.out, cells, kit, primitives, generated)
            files += sorted(set(macro_models.values())) + netlists[::-1]
            with open(os.path.join(args.out, "files.f"), "w") as handle:
                handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")
            print(f"scan_shift: models of {len(cells)} cells written to {args.out}")
            return 0

        # Tile chains
        tile_chains = {}
        if tile:
            tile_level = Level(tile, directions)
            inner = trace(tile_level, args.tile_chains)
            chained = {link.name for chain in inner for link in chain["links"]}
            check_off_chain(tile_level, chained, read_used_spares(args.tile_used_spares),
                            args.tile_used_spares)
            tile_chains[tile.name] = {c["chain"]: c for c in inner}
            for chain in inner:
                print(f"  {tile.name} chain {chain['chain']}: {chain['length']} registers on "
                      f"{chain['clock']}, {'inverting' if chain['inverted'] else 'not inverting'}")

        # This level's chains
        level = Level(top, directions)
        chains = trace(level, args.chains, tile_chains)
        chained = {link.name for chain in chains for link in chain["links"] if link.kind == "flop"}
        check_off_chain(level, chained, read_used_spares(args.used_spares), args.used_spares)
        if tile:
            used = [(link.name, link.detail) for chain in chains for link in chain["links"] if link.kind == "tile"]
            copies = {name for name, master in level.master.items() if master == tile.name}
            if len(copies) != args.tile_copies:
                raise ChainError(f"{top.name} holds {len(copies)} tiles, not {args.tile_copies}")
            if len(used) != len(copies) * args.tile_chains:
                raise ChainError(f"the chains pass {len(used)} tile chains, not {len(copies) * args.tile_chains}")
            if args.tile_columns:
                grid = tile_grid(copies, top.name)

        for chain in chains:
            k = chain["chain"]
            tiles = [f"{link.name}[{link.detail}]" for link in chain["links"] if link.kind == "tile"]
            own = sum(1 for link in chain["links"] if link.kind == "flop")
            print(f"  chain {k}: {chain['length']} registers ({own} own"
                  f"{', tiles ' + ' '.join(tiles) if tiles else ''}) on {chain['clock']}, "
                  f"{'inverting' if chain['inverted'] else 'not inverting'}")
            if k in expected_clocks and chain["clock"].split("/")[0] != expected_clocks[k]:
                raise ChainError(f"chain {k} runs on {chain['clock']}, not {expected_clocks[k]}")
            if k in expected_lengths and chain["length"] != expected_lengths[k]:
                raise ChainError(f"chain {k} has {chain['length']} registers, not {expected_lengths[k]}")
            listing = os.path.join(args.listing, f"scan_chain_{k}.txt") if args.listing else None
            if listing:
                # The layout database escapes brackets in names, the netlist does not.
                with open(listing) as handle:
                    recorded = [line.strip().replace("\\", "") for line in handle if line.strip()]
                traced = [link.name for link in chain["links"] if link.kind == "flop"]
                if traced != recorded:
                    first = next((i for i, pair in enumerate(zip(traced, recorded)) if pair[0] != pair[1]),
                                 min(len(traced), len(recorded)))
                    raise ChainError(f"chain {k} has {len(traced)} own registers where {listing} lists "
                                     f"{len(recorded)}, and departs from it at register {first}")
            if args.tile_columns and tile and k < args.tile_chains * len(grid):
                column, index = divmod(k, args.tile_chains)
                wanted = [f"{name}[{index}]" for name in grid[column]]
                if tiles != wanted:
                    raise ChainError(f"chain {k} passes {' '.join(tiles) or 'no tile'}, "
                                     f"not {' '.join(wanted)}")

        # Testbench
        files = write_models(args.out, cells, kit, primitives, generated)
        files += sorted(set(macro_models.values()))
        files += netlists[::-1]
        bench = os.path.join(args.out, "scan_shift_tb.v")
        write_testbench(bench, level, chains, holds, args.period)
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.write("\n".join(os.path.abspath(f) for f in files + [bench]) + "\n")
    except (OSError, NetlistError, ChainError) as error:
        print(f"scan_shift: FAIL, {error}")
        return 1

    total = sum(chain["length"] for chain in chains)
    print(f"scan_shift: traced {len(chains)} chains, {total} registers; "
          f"testbench in {os.path.join(args.out, 'scan_shift_tb.v')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
