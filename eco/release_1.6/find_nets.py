#!/usr/bin/env python3
"""Nets of the engine's routed netlist that carry the AHB read decode of ID and STATUS, found by
simulating the netlist on random accesses and comparing every net with the decode that the RTL
implies. It names candidates for the ECO script, which checks them by their drivers; only the
equivalence proof of the changed engine shows them right.

    find_nets.py NETLIST --libs 'ASAP7_LIB_DIR/*_SS_*.lib*'"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402

VECTORS = 4096
ADDRESSES = [0x000, 0x004, 0x008, 0x010, 0x014, 0x018, 0x01C, None]
# Control inputs and the value that lets a read through, each set so nine times in ten
CONTROLS = {"ahb_hsel": 1, "ahb_hready": 1, "ahb_htrans[1]": 1, "ahb_hwrite": 0, "ahb_hsize[0]": 0,
            "ahb_hsize[1]": 1, "ahb_hsize[2]": 0, "fabric_rst_n": 1}


def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell in re.finditer(r"cell \((\w+)\) \{", text):
                end = text.find("\n  cell (", cell.end())
                body = text[cell.end(): end if end > 0 else len(text)]
                outputs = {}
                for pin in re.finditer(r"pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                    function = re.search(r'function : "([^"]*)"', pin.group(2))
                    if "direction : output;" in pin.group(2) and function:
                        outputs[pin.group(1)] = function.group(1)
                functions[cell.group(1)] = outputs
    if not functions:
        sys.exit("find_nets: no Liberty cell was read")
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty file patterns of the kit")
    parser.add_argument("--top", default="gemm_engine")
    args = parser.parse_args()

    functions = read_functions(args.libs)
    top = netlist.read_verilog(args.netlist)[args.top]
    mask = (1 << VECTORS) - 1
    generator = random.Random(3)

    def draw(probability=0.5):
        value = 0
        for index in range(VECTORS):
            if generator.random() < probability:
                value |= 1 << index
        return value

    drivers = {}
    registers = {}
    for master, name, pins in top.instances:
        for pin, bits in pins.items():
            if master in functions and pin in functions[master] and bits:
                drivers[bits[0]] = (master, pins, pin)
        if name.startswith("u_ahb_regs.hreadyout_q") and "QN" in pins:
            registers["hreadyout_n"] = pins["QN"][0]
    aliases = {left: right for lefts, rights in top.assigns for left, right in zip(lefts, rights)}

    values = {}
    addresses = [generator.choice(ADDRESSES) for _ in range(VECTORS)]
    addresses = [generator.getrandbits(12) if address is None else address for address in addresses]
    for bit in range(12):
        values[f"ahb_haddr[{bit}]"] = sum(1 << index for index, address in enumerate(addresses) if address >> bit & 1)
    for port, passing in CONTROLS.items():
        value = draw(0.9)
        values[port] = value if passing else ~value & mask

    # Registers and macro outputs are free inputs.
    def evaluate(net):
        if net in values:
            return values[net]
        if net in aliases:
            values[net] = evaluate(aliases[net])
            return values[net]
        if net.startswith("const:"):
            return mask if net.endswith("1") else 0
        if net not in drivers:
            values[net] = draw()
            return values[net]
        master, pins, pin = drivers[net]
        expression = functions[master][pin]
        if any(name not in pins for name in re.findall(r"[A-Za-z_]\w*", expression)):
            values[net] = draw()
            return values[net]
        code = re.sub(r"[A-Za-z_]\w*", lambda match: f"evaluate({pins[match.group(0)][0]!r})", expression)
        values[net] = eval(code.replace("!", "~").replace("*", "&").replace("+", "|")) & mask
        return values[net]

    if "hreadyout_n" not in registers:
        sys.exit("find_nets: no u_ahb_regs.hreadyout_q register")
    ready = ~evaluate(registers["hreadyout_n"]) & mask
    address = [values[f"ahb_haddr[{bit}]"] for bit in range(12)]

    def decode(offset):
        value = mask
        for bit in range(12):
            value &= address[bit] if offset >> bit & 1 else ~address[bit]
        return value & mask

    load = (values["ahb_hsel"] & values["ahb_hready"] & values["ahb_htrans[1]"] & ready & ~values["ahb_hwrite"]
            & ~values["ahb_hsize[0]"] & values["ahb_hsize[1]"] & ~values["ahb_hsize[2]"] & values["fabric_rst_n"]
            & mask)
    targets = {"ID read": load & decode(0x000), "STATUS read": load & decode(0x008), "read": load}

    for master, name, pins in top.instances:
        if name.startswith("u_ahb_regs.") and "D" in pins:
            evaluate(pins["D"][0])
    found = 0
    for target, wanted in targets.items():
        for net, value in sorted(values.items()):
            if net.startswith("ahb_") or net not in drivers:
                continue
            if value in (wanted, ~wanted & mask):
                found += 1
                sense = "" if value == wanted else "not "
                print(f"{sense}{target}: {net} ({drivers[net][0]})")
    if not found:
        sys.exit("find_nets: no net matches the decode")


if __name__ == "__main__":
    main()
