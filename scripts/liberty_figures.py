#!/usr/bin/env python3
"""The figures of a block's Liberty view that a top's timing leans on: for each kind of arc
(setup and hold at inputs, clock to output), the largest and smallest table value over all pins,
with the pin. Reads the views that the flow writes (tables of ``values`` inside ``timing`` groups
under ``pin`` or ``bus``); stops on a view with no such arc.

    liberty_figures.py VIEW.lib [VIEW.lib ...]
"""

import re
import sys

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}


def figures(path):
    text = open(path).read()
    found = {}
    pin = None
    kind = None
    for line in text.splitlines():
        match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin = match.group(2)
            kind = None
            continue
        if re.match(r"\s*(internal_power|timing)\s*\(", line):
            kind = None
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            kind = KINDS.get(match.group(1))
            continue
        if kind and ("values" in line or line.strip().startswith('"')):
            for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.replace("values", "")):
                value = float(number)
                low, high = found.get(kind, ((None, None), (None, None)))
                if low[0] is None or value < low[0]:
                    low = (value, pin)
                if high[0] is None or value > high[0]:
                    high = (value, pin)
                found[kind] = (low, high)
    if not found:
        raise SystemExit(f"liberty_figures: no setup, hold or clock-to-output arc in {path}")
    return found


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        print(path.split("/")[-1])
        for kind, ((low, low_pin), (high, high_pin)) in sorted(figures(path).items()):
            print(f"  {kind:16s} least {low:8.1f} ps ({low_pin}), most {high:8.1f} ps ({high_pin})")


if __name__ == "__main__":
    main()
