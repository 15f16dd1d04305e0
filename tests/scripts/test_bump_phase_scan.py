"""scripts/bump_phase_scan.py on a small hand-written DEF and on canned sign-off reports."""

import argparse
import importlib.util
import json
import os
import threading

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SPEC = importlib.util.spec_from_file_location("bump_phase_scan", os.path.join(ROOT, "scripts", "bump_phase_scan.py"))
scan = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(scan)

from test_bump_sources import DEF  # noqa: E402

COUNTS = {"VDD": 282, "VSS": 279}


def report(tmp_path, power="pass", notes=None, items=None):
    if notes is None:
        notes = ["static, with ideal supplies: VDD at the 282 points of power.sources; "
                 "VSS at the 279 points of power.sources"]
    if items is None:
        items = [{"name": "drop/VDD", "status": "pass",
                  "text": "1.9406 % (at most 2.5), 13.6 mV at clkbuf_leaf_93_core_clk (3.996, 111.51)"},
                 {"name": "drop/VSS", "status": "fail",
                  "text": "2.6959 % (at most 2.5), 18.9 mV at u_desc_sram.u_macro (6.628, 309.504)"}]
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"checks": {
        "power": {"status": power, "items": [{"name": "total", "text": "no tile report"}]},
        "ir": {"status": "fail", "notes": notes, "items": items}}}))
    return str(path)


def test_phase_ranges_include_both_ends():
    assert scan.phases("0:8:4,38") == [(0.0, 38.0), (4.0, 38.0), (8.0, 38.0)]
    assert scan.phases("34.832,-7:-5:1") == [(34.832, -7.0), (34.832, -6.0), (34.832, -5.0)]
    with pytest.raises(argparse.ArgumentTypeError):
        scan.phases("8:0:4,38")
    with pytest.raises(argparse.ArgumentTypeError):
        scan.phases("38")


def test_drops_are_read_over_the_limit_too(tmp_path):
    drops = scan.read_drops(report(tmp_path), COUNTS)
    assert drops["VDD"]["drop"] == 1.9406
    assert drops["VSS"]["drop"] == 2.6959 and drops["VSS"]["status"] == "fail"


def test_failed_power_fails(tmp_path):
    with pytest.raises(scan.ScanError, match="power is 'fail'.*no tile report"):
        scan.read_drops(report(tmp_path, power="fail"), COUNTS)


def test_missing_report_fails(tmp_path):
    with pytest.raises(scan.ScanError, match="no report"):
        scan.read_drops(str(tmp_path / "report.json"), COUNTS)


def test_unreadable_drop_fails(tmp_path):
    items = [{"name": "drop/VDD", "status": "pass", "text": "1.9406 % (at most 2.5)"},
             {"name": "drop/VSS", "status": "fail", "text": "no solution for VSS"}]
    with pytest.raises(scan.ScanError, match="no drop figure for VSS"):
        scan.read_drops(report(tmp_path, items=items), COUNTS)


def test_other_feed_points_fail(tmp_path):
    with pytest.raises(scan.ScanError, match="VSS was not fed at the 280 points"):
        scan.read_drops(report(tmp_path), {"VDD": 282, "VSS": 280})


def small_scan(tmp_path):
    (tmp_path / "small.def").write_text(DEF)
    (tmp_path / "small.toml").write_text('include = ["small.limits.toml", "signoff/small.bumps.toml"]\n')
    return argparse.Namespace(out=str(tmp_path), def_file=str(tmp_path / "small.def"),
                              config=str(tmp_path / "small.toml"), bumps="signoff/small.bumps.toml",
                              design="small", threads=2)


def test_scratch_configuration_takes_the_scan_bump_file(tmp_path):
    args = small_scan(tmp_path)
    config = scan.make_inputs(args, "run", [(38.0, 38.0), (34.832, -7.0)])
    bumps = tmp_path / "inputs" / "run" / "bumps.toml"
    assert os.path.basename(config) == "small.toml"
    assert f'"{os.path.relpath(bumps, ROOT)}"' in open(config).read()
    assert "signoff/small.bumps.toml" not in open(config).read()
    assert bumps.read_text().startswith("# Bump feed points of the small grid")

    # A configuration that does not name the committed bump file can't be scanned
    args.bumps = "signoff/other.bumps.toml"
    with pytest.raises(scan.ScanError, match="exactly once"):
        scan.make_inputs(args, "run", [(38.0, 38.0), (34.832, -7.0)])


def test_scratch_bump_file_takes_the_phase_unrounded(tmp_path):
    # Both VDD straps lie 8.80004 um from the pads' centres, just outside their reach of 8.8 um.
    args = small_scan(tmp_path)
    with pytest.raises(scan.ScanError, match="no M9 strap of VDD lies under a bump"):
        scan.make_inputs(args, "run", [(31.19996, 38.0), (34.832, -7.0)])


def test_run_names_keep_four_decimals():
    assert scan.run_name([(38.0, 38.0), (34.832, -7.0)]) == "vdd_38_38_vss_34.832_-7"
    assert scan.run_name([(134.8325, 0.5), (0.0, -0.25)]) == "vdd_134.8325_0.5_vss_0_-0.25"


def test_power_figure_is_read_or_fails(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({"figures": {"power_mw": 101.54}}))
    assert scan.power_of(str(tmp_path)) == 101.54
    (tmp_path / "report.json").write_text(json.dumps({"figures": {}}))
    with pytest.raises(scan.ScanError, match="no power figure"):
        scan.power_of(str(tmp_path))


def test_run_without_signoff_fails(tmp_path, monkeypatch):
    args = small_scan(tmp_path)
    monkeypatch.setenv("PATH", str(tmp_path / "nothing"))
    with pytest.raises(scan.ScanError, match="sign-off did not start"):
        scan.measure(args, "run", [(38.0, 38.0), (34.832, -7.0)], COUNTS, threading.Event())


def test_earlier_runs_count_on_the_same_inputs_alone():
    inputs = {"def": "3f0c", "config": "9a21"}
    same = {"run": "build/bumpscan/a", "keys": {"VDD": "k1", "VSS": "k2"}, "inputs": inputs}
    other_def = {"run": "build/bumpscan/b", "keys": {"VDD": "k3", "VSS": "k2"},
                 "inputs": {"def": "77e1", "config": "9a21"}}
    unmarked = {"run": "build/bumpscan/c", "keys": {"VDD": "k4", "VSS": "k5"}}
    assert scan.earlier_runs([same, other_def, unmarked], inputs) == {("VDD", "k1"): same, ("VSS", "k2"): same}


def fake_signoff(tmp_path, monkeypatch, status, report_text=None):
    folder = tmp_path / "bin"
    folder.mkdir(exist_ok=True)
    script = folder / "signoff"
    lines = ["#!/bin/sh", 'while [ "$1" != "--out" ]; do shift; done', 'mkdir -p "$2"']
    if report_text is not None:
        (tmp_path / "canned.json").write_text(report_text)
        lines.append(f'cp "{tmp_path / "canned.json"}" "$2/report.json"')
    lines.append(f"exit {status}")
    script.write_text("\n".join(lines) + "\n")
    script.chmod(0o755)
    monkeypatch.setenv("PATH", f"{folder}{os.pathsep}{os.environ['PATH']}")


def test_broken_run_fails(tmp_path, monkeypatch):
    args = small_scan(tmp_path)
    fake_signoff(tmp_path, monkeypatch, 2)
    with pytest.raises(scan.ScanError, match="sign-off exited 2"):
        scan.measure(args, "run", [(38.0, 38.0), (34.832, -7.0)], COUNTS, threading.Event())


def test_failed_run_within_limits_fails(tmp_path, monkeypatch):
    args = small_scan(tmp_path)
    items = [{"name": f"drop/{net}", "status": "pass", "text": "1.5 % (at most 2.5)"} for net in scan.NETS]
    fake_signoff(tmp_path, monkeypatch, 1, open(report(tmp_path, items=items)).read())
    with pytest.raises(scan.ScanError, match="both drops within their limits"):
        scan.measure(args, "run", [(38.0, 38.0), (34.832, -7.0)], COUNTS, threading.Event())

    # The same exit with a drop over its limit gives its figures
    fake_signoff(tmp_path, monkeypatch, 1, open(report(tmp_path)).read())
    result = scan.measure(args, "run", [(38.0, 38.0), (34.832, -7.0)], COUNTS, threading.Event())
    assert result["drops"]["VSS"]["drop"] == 2.6959
