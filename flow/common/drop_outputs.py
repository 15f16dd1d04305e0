#!/usr/bin/env python3
"""Copy a flat netlist without the named output ports: drop_outputs.py IN OUT PORT..."""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        name = re.escape(port)
        text, listed = re.subn(rf"^\s*{name},\n", "", text, count=1, flags=re.M)
        text, declared = re.subn(rf"^\s*output\s*(\[[^\]]*\]\s*)?{name};\n", "", text, count=1, flags=re.M)
        if not (listed and declared):
            sys.exit(f"drop_outputs: {port} is not an output of the top in {source}")
        text = re.sub(rf"\.(\w+)\({name}(\[\d+\])?\)", r".\1()", text)
        # A pin of that name on a block instance (.scan_out(...)) is not a use of the port
        if re.search(rf"(?<![.\w$\\]){name}\b", text):
            sys.exit(f"drop_outputs: {port} is still used in {source}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
