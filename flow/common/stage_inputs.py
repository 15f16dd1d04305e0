#!/usr/bin/env python3
"""A stage's inputs and their digests, rewritten only when one of them changed."""

import argparse
import hashlib
import json
import os
import re
import sys

import yaml

# Variables that never change a result
IGNORED = {
    "NUM_CORES", "WORK_HOME", "LOG_DIR", "OBJECTS_DIR", "REPORTS_DIR", "RESULTS_DIR",
    "FLOW_HOME", "SCRIPTS_DIR", "UTILS_DIR", "DESIGN_CONFIG", "DESIGN_DIR", "MAKEFLAGS",
    "MAKELEVEL", "MFLAGS", "PWD", "OLDPWD", "SHLVL", "_",
}


def file_digest(path, cache):
    stat = os.stat(path)
    key = f"{os.path.realpath(path)}:{stat.st_size}:{stat.st_mtime_ns}"
    if key not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        cache[key] = digest.hexdigest()[:16]
    return cache[key]


def value_digest(value, cache):
    parts = []
    for word in value.split():
        if os.path.isfile(word):
            parts.append(f"{word}@{file_digest(word, cache)}")
        else:
            parts.append(word)
    return " ".join(parts)


def stage_variables(stage):
    with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as handle:
        known = yaml.safe_load(handle)
    names = set()
    for name, entry in known.items():
        stages = entry.get("stages")
        if not stages or "All stages" in stages or stage in stages:
            names.add(name)
    return names - IGNORED


def variables_read_by(paths):
    """Variables of our own that the stage's scripts read, as env(NAME)."""
    names = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            names.update(re.findall(r"env\((\w+)\)", handle.read()))
    return names - IGNORED


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record")
    parser.add_argument("--stage", help="a flow stage whose variables count")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--words", nargs="*", default=[])
    args = parser.parse_args()

    cache_path = os.path.join(os.path.dirname(args.record) or ".", ".digests.json")
    try:
        with open(cache_path) as handle:
            cache = json.load(handle)
    except (OSError, ValueError):
        cache = {}

    lines = []
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stage_inputs: missing input {path}")
        lines.append(f"file {path} {file_digest(path, cache)}")
    if args.stage:
        names = {name for name in stage_variables(args.stage) if name in os.environ}
        scripts = [word for name in names for word in os.environ[name].split()
                   if word.endswith(".tcl") and os.path.isfile(word)]
        names |= {name for name in variables_read_by(scripts + args.files) if name in os.environ}
        for name in sorted(names):
            lines.append(f"var {name} = {value_digest(os.environ[name], cache)}")
    lines.extend(f"word {word}" for word in args.words)
    text = "\n".join(lines) + "\n"

    try:
        with open(args.record) as handle:
            old = handle.read()
    except OSError:
        old = None
    if text != old:
        if old is not None:
            changed = sorted(set(text.splitlines()) ^ set(old.splitlines()))
            print(f"{os.path.basename(args.record)}: {len(changed)} lines differ, such as")
            for line in changed[:6]:
                print(f"  {line[:150]}")
        os.makedirs(os.path.dirname(args.record) or ".", exist_ok=True)
        with open(args.record, "w") as handle:
            handle.write(text)
    with open(cache_path, "w") as handle:
        json.dump(cache, handle)


if __name__ == "__main__":
    main()
