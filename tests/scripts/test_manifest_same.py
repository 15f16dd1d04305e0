"""flow/gemm_engine/manifest.py same: views of two releases equal apart from their version header."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "gemm_engine", "manifest.py")

LEF = "VERSION 5.8 ;\nMACRO gemm_engine\n  SIZE 286.848 BY 334.8 ;\nEND gemm_engine\n"
PINS = "pin  dir  edge  layer  offset_um  width_um\nscan_in[0]  input  west  M5  10.000  0.032\n"


def views(folder, version, commit, lef=LEF, pins=PINS):
    os.makedirs(folder)
    header = f"# gemm_engine version {version}, commit {commit}\n"
    with open(os.path.join(folder, "gemm_engine.lef"), "w") as handle:
        handle.write(header + lef)
    with open(os.path.join(folder, "gemm_engine.pins"), "w") as handle:
        handle.write(header + pins)


def run(folder, reference):
    return subprocess.run([sys.executable, SCRIPT, "same", str(folder), "gemm_engine.lef", "gemm_engine.pins",
                           "--design", "gemm_engine", "--reference", str(reference)],
                          capture_output=True, text=True)


def test_other_version_and_commit_pass(tmp_path):
    views(tmp_path / "new", "1.2", "b" * 40)
    views(tmp_path / "old", "1.1", "a" * 40 + "-dirty (built with uncommitted changes)")
    result = run(tmp_path / "new", tmp_path / "old")
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout


def test_moved_pin_fails(tmp_path):
    views(tmp_path / "new", "1.2", "b" * 40, pins=PINS.replace("10.000", "10.048"))
    views(tmp_path / "old", "1.1", "a" * 40)
    result = run(tmp_path / "new", tmp_path / "old")
    assert result.returncode == 1
    assert "gemm_engine.pins differs" in result.stdout


def test_changed_size_fails(tmp_path):
    views(tmp_path / "new", "1.2", "b" * 40, lef=LEF.replace("334.8", "335.0"))
    views(tmp_path / "old", "1.1", "a" * 40)
    result = run(tmp_path / "new", tmp_path / "old")
    assert result.returncode == 1
    assert "gemm_engine.lef differs" in result.stdout


def test_missing_header_fails(tmp_path):
    views(tmp_path / "new", "1.2", "b" * 40)
    views(tmp_path / "old", "1.1", "a" * 40)
    with open(tmp_path / "old" / "gemm_engine.lef", "w") as handle:
        handle.write(LEF)
    result = run(tmp_path / "new", tmp_path / "old")
    assert result.returncode == 1
    assert "no single version header" in result.stdout


def test_missing_view_fails(tmp_path):
    views(tmp_path / "new", "1.2", "b" * 40)
    views(tmp_path / "old", "1.1", "a" * 40)
    os.remove(tmp_path / "old" / "gemm_engine.pins")
    result = run(tmp_path / "new", tmp_path / "old")
    assert result.returncode == 1
    assert "missing" in result.stdout
