#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files of one design.

Usage: net_changes.py START_DEF FINAL_DEF [OPENED_NETS]

Prints how many regular nets differ in their connections or wires, how many are new or gone, and,
given a file with the names of the nets that the ECO opened for routing (spaces, commas or new
lines between them), which changed nets it did not open and which opened nets kept their wires.
Exits 1 on a file without a NETS section or a net it can't read, so that a bad input never
reads as no change.
"""

import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    begin = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    end = text.find("\nEND NETS", begin.end() if begin else 0)
    if begin is None or end < 0:
        sys.exit(f"net_changes: {path} has no NETS section")
    nets = {}
    for chunk in text[begin.end():end].split(";"):
        if not chunk.strip():
            continue
        match = NET_START.search(chunk)
        if match is None:
            sys.exit(f"net_changes: {path}: can't read a net in {chunk.strip()[:80]!r}")
        nets[match.group(1)] = " ".join(chunk.split())
    if len(nets) != int(begin.group(1)):
        sys.exit(f"net_changes: {path} declares {begin.group(1)} nets and holds {len(nets)}")
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    start = read_nets(sys.argv[1])
    final = read_nets(sys.argv[2])
    changed = sorted(name for name in final if name in start and final[name] != start[name])
    new = sorted(name for name in final if name not in start)
    gone = sorted(name for name in start if name not in final)
    print(f"nets: {len(start)} at the start, {len(final)} at the end")
    print(f"changed: {len(changed)}, new: {len(new)}, gone: {len(gone)}, "
          f"differing in all: {len(changed) + len(new) + len(gone)}")
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            opened = set(re.split(r"[\s,]+", handle.read().strip())) - {""}
        if not opened:
            sys.exit("net_changes: the list of opened nets is empty")
        moved = [name for name in changed + new if name not in opened]
        kept = sorted(name for name in opened if name not in changed and name not in new)
        print(f"opened by the ECO: {len(opened)}")
        print(f"changed but not opened: {len(moved)} {' '.join(moved)}")
        print(f"opened but unchanged: {len(kept)} {' '.join(kept)}")


if __name__ == "__main__":
    main()
