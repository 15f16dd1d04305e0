#!/usr/bin/env python3
"""Drop of each rail against the phase of its bump grid, by sign-off's own power and drop checks."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import bump_sources  # noqa: E402

NETS = bump_sources.NETS


class ScanError(Exception):
    pass


def expand(text):
    if ":" not in text:
        return [float(text)]
    start, stop, step = (float(v) for v in text.split(":"))
    if step <= 0 or stop < start:
        raise ValueError(f"bad range {text}")
    count = int(round((stop - start) / step))
    return [round(start + step * k, 6) for k in range(count + 1) if start + step * k <= stop + 1e-9]


def phases(text):
    """X,Y with either part a range START:STOP:STEP, both ends included"""
    try:
        x, y = text.split(",")
        return [(px, py) for px in expand(x) for py in expand(y)]
    except ValueError as error:
        raise argparse.ArgumentTypeError(f"{text}: {error}")


def points_key(die, straps, net, origin):
    points = bump_sources.sources(die, straps, net, origin, True)
    if not points:
        raise ScanError(f"no M9 strap of {net} lies under a bump at phase {origin}")
    text = ";".join(f"{x:.3f},{y:.3f}" for x, y in points)
    return hashlib.sha256(text.encode()).hexdigest()[:16], len(points)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def earlier_runs(record, inputs):
    """Runs of a scan's record that were made on the same DEF and configuration, by rail and feed points"""
    return {(net, run["keys"][net]): run for run in record if run.get("inputs") == inputs for net in NETS}


def label(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def run_name(origins):
    return "_".join(f"{net.lower()}_{label(x)}_{label(y)}" for net, (x, y) in zip(NETS, origins))


def read_drops(report_path, counts):
    """Drop of each rail from a run's report, checked against the feed points that the run was given"""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ScanError(f"{report_path}: no report ({error})")
    checks = report.get("checks", {})
    power = checks.get("power", {})
    if power.get("status") != "pass":
        raise ScanError(f"{report_path}: power is {power.get('status')!r}: "
                        + "; ".join(item.get("text", "") for item in power.get("items", [])))
    ir = checks.get("ir")
    if not ir:
        raise ScanError(f"{report_path}: no ir check")

    # A drop is read only from a run that fed the rail at the scan's own points.
    notes = " ".join(ir.get("notes", []))
    drops = {}
    for net in NETS:
        fed = re.search(rf"{net} at the (\d+) points of power\.sources", notes)
        if not fed or int(fed.group(1)) != counts[net]:
            raise ScanError(f"{report_path}: {net} was not fed at the {counts[net]} points of its "
                            f"bump file ({notes or 'no note'})")
        item = next((i for i in ir.get("items", []) if i.get("name") == f"drop/{net}"), None)
        value = item and re.match(r"(\d+(?:\.\d+)?) %", item.get("text", ""))
        if not value:
            raise ScanError(f"{report_path}: no drop figure for {net} ({item})")
        drops[net] = {"drop": float(value.group(1)), "status": item.get("status"),
                      "text": item["text"]}
    return drops


def power_of(run):
    path = os.path.join(ROOT, run, "report.json")
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ScanError(f"{path}: no power figure ({error})")


def make_inputs(args, name, origins):
    folder = os.path.join(args.out, "inputs", name)
    os.makedirs(folder, exist_ok=True)
    bumps = os.path.join(folder, "bumps.toml")
    command = [sys.executable, os.path.join(ROOT, "scripts", "bump_sources.py"), args.def_file, bumps,
               "--design", args.design]
    for net, (x, y) in zip(NETS, origins):
        command += ["--origin", net, repr(x), repr(y)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        raise ScanError(f"bump_sources failed for {name}: {result.stderr.strip()}")

    # Same configuration, with this run's bump file in place of the committed one
    with open(args.config) as handle:
        text = handle.read()
    committed = f'"{args.bumps}"'
    if text.count(committed) != 1:
        raise ScanError(f"{args.config} does not include {args.bumps} exactly once")
    config = os.path.join(folder, f"{args.design}.toml")
    with open(config, "w") as handle:
        handle.write(text.replace(committed, f'"{os.path.relpath(bumps, ROOT)}"'))
    return config


def measure(args, name, origins, counts, stop):
    if stop.is_set():
        return None
    config = make_inputs(args, name, origins)
    out = os.path.join(args.out, name)
    log = os.path.join(args.out, "logs", f"{name}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["signoff", "run", os.path.relpath(config, ROOT), "--only", "power,ir",
                                     "-j", str(args.threads), "--out", os.path.relpath(out, ROOT)],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        raise ScanError(f"{name}: sign-off did not start ({error})")

    # Exit 1 is a drop over its limit, which is still a figure; anything else is a broken run.
    if result.returncode not in (0, 1):
        raise ScanError(f"{name}: sign-off exited {result.returncode}, see {log}")
    drops = read_drops(os.path.join(out, "report.json"), counts)
    if result.returncode and all(d["status"] == "pass" for d in drops.values()):
        raise ScanError(f"{name}: sign-off failed with both drops within their limits, see {log}")
    return {"run": os.path.relpath(out, ROOT), "phases": dict(zip(NETS, origins)),
            "minutes": round((time.time() - start) / 60, 1), "drops": drops}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed engine's DEF")
    parser.add_argument("--config", required=True, help="the engine's sign-off configuration")
    parser.add_argument("--bumps", required=True, help="the bump file that the configuration includes")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, help="folder of the runs and of scan.json")
    for net in NETS:
        parser.add_argument(f"--{net.lower()}", nargs="+", type=phases, default=[], metavar="X,Y",
                            help=f"pad centres of {net} to measure, in um")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2))
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    try:
        die, straps = bump_sources.read_def(args.def_file)
        wanted = {net: [p for group in getattr(args, net.lower()) for p in group] for net in NETS}
        if not any(wanted.values()):
            raise ScanError("no phase to measure")

        # Earlier runs of this folder count when they had the same DEF and configuration and fed
        # the rail at the same points. The tile's power is compared below.
        inputs = {"def": digest(args.def_file), "config": digest(args.config)}
        record_path = os.path.join(args.out, "scan.json")
        record = []
        if os.path.exists(record_path):
            with open(record_path) as handle:
                record = json.load(handle)
        measured = earlier_runs(record, inputs)

        keys = {}
        todo = {}
        for net in NETS:
            for phase in wanted[net]:
                keys[net, phase] = points_key(die, straps, net, phase)
                if (net, keys[net, phase][0]) not in measured:
                    todo.setdefault(net, {}).setdefault(keys[net, phase][0], phase)

        # One run measures a new phase of each rail, and the shorter list is padded with its first phase.
        pending = {net: list(todo.get(net, {}).values()) for net in NETS}
        runs = []
        for k in range(max(len(v) for v in pending.values())):
            origins = []
            for net in NETS:
                if k < len(pending[net]):
                    origins.append(pending[net][k])
                else:
                    origins.append(wanted[net][0] if wanted[net] else bump_sources.FIRST[net])
            runs.append(tuple(origins))

        lock = threading.Lock()
        stop = threading.Event()
        failures = []
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            futures = {}
            for origins in runs:
                run_keys = {net: points_key(die, straps, net, origin) for net, origin in zip(NETS, origins)}
                name = run_name(origins)
                print(f"queued {name}", flush=True)
                futures[pool.submit(measure, args, name, origins,
                                    {net: run_keys[net][1] for net in NETS}, stop)] = (name, run_keys)
            for future in concurrent.futures.as_completed(futures):
                name, run_keys = futures[future]
                try:
                    result = future.result()
                except ScanError as error:
                    stop.set()
                    failures.append(str(error))
                    print(f"FAILED {error}", file=sys.stderr, flush=True)
                    continue
                if result is None:
                    continue
                result["keys"] = {net: run_keys[net][0] for net in NETS}
                result["inputs"] = inputs
                with lock:
                    record = [r for r in record if r["run"] != result["run"]] + [result]
                    with open(record_path, "w") as handle:
                        json.dump(record, handle, indent=1)
                    for net in NETS:
                        measured[net, result["keys"][net]] = result
                line = ", ".join(f"{net} {result['drops'][net]['drop']:.4f} %" for net in NETS)
                print(f"done {name} in {result['minutes']} min: {line}", flush=True)
        if failures:
            raise ScanError(f"{len(failures)} run(s) failed: " + " | ".join(failures))

        # Bumps do not change power, so every run must have seen the same power. A tile's sign-off
        # that runs again during the scan changes the tile's figure and spoils the comparison.
        used = {measured[net, keys[net, phase][0]]["run"] for net in NETS for phase in wanted[net]}
        powers = {run: power_of(run) for run in sorted(used)}
        if max(powers.values()) - min(powers.values()) > 0.01:
            raise ScanError("runs saw different power: "
                            + ", ".join(f"{run} {mw:.3f} mW" for run, mw in powers.items()))
        print(f"\npower {min(powers.values()):.3f} mW in each of {len(powers)} runs")

        # Each asked phase with the run that measured its feed points
        worst = {}
        for net in NETS:
            print(f"\n{net + ' phase (um)':<22}{'drop':<11}run")
            for phase in wanted[net]:
                run = measured[net, keys[net, phase][0]]
                drop = run["drops"][net]
                flag = "" if drop["status"] == "pass" else "  OVER LIMIT"
                print(f"{f'({phase[0]:g}, {phase[1]:g})':<22}{drop['drop']:.4f} %   {run['run']}{flag}")
                if net not in worst or drop["drop"] > worst[net][1]:
                    worst[net] = (phase, drop["drop"], run["run"], drop["text"])
        print()
        for net, (phase, drop, run, text) in worst.items():
            print(f"worst {net}: ({phase[0]:g}, {phase[1]:g}) um, {text} [{run}]")
    except ScanError as error:
        sys.exit(f"bump_phase_scan: {error}")


if __name__ == "__main__":
    main()
