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


def digest(folder, name, out):
    return subprocess.run([sys.executable, SCRIPT, "digest", str(folder), name, "--design", "gemm_engine",
                           "--out", str(out)], capture_output=True, text=True)


def test_digest_of_reference_passes(tmp_path):
    views(tmp_path / "new", "1.3", "b" * 40)
    views(tmp_path / "old", "1.2", "a" * 40)
    os.makedirs(tmp_path / "kept")
    assert digest(tmp_path / "old", "gemm_engine.lef", tmp_path / "kept" / "gemm_engine.lef.sha256").returncode == 0
    os.rename(tmp_path / "old" / "gemm_engine.pins", tmp_path / "kept" / "gemm_engine.pins")
    result = run(tmp_path / "new", tmp_path / "kept")
    assert result.returncode == 0, result.stdout


def test_digest_of_reference_catches_change(tmp_path):
    views(tmp_path / "new", "1.3", "b" * 40, lef=LEF.replace("334.8", "335.0"))
    views(tmp_path / "old", "1.2", "a" * 40)
    os.makedirs(tmp_path / "kept")
    assert digest(tmp_path / "old", "gemm_engine.lef", tmp_path / "kept" / "gemm_engine.lef.sha256").returncode == 0
    os.rename(tmp_path / "old" / "gemm_engine.pins", tmp_path / "kept" / "gemm_engine.pins")
    result = run(tmp_path / "new", tmp_path / "kept")
    assert result.returncode == 1
    assert "gemm_engine.lef differs" in result.stdout


def test_bad_digest_file_fails(tmp_path):
    views(tmp_path / "new", "1.3", "b" * 40)
    views(tmp_path / "old", "1.2", "a" * 40)
    os.remove(tmp_path / "old" / "gemm_engine.lef")
    with open(tmp_path / "old" / "gemm_engine.lef.sha256", "w") as handle:
        handle.write("not a digest\n")
    result = run(tmp_path / "new", tmp_path / "old")
    assert result.returncode == 1
    assert "holds no sha256 digest" in result.stdout


def manifest(folder, action, grades):
    return subprocess.run([sys.executable, SCRIPT, action, str(folder), "gemm_engine.lef", "--design",
                           "gemm_engine", "--version", "1.3", "--root", ROOT, "--grades", *grades],
                          capture_output=True, text=True)


def test_manifest_names_grades(tmp_path):
    os.makedirs(tmp_path / "v")
    with open(tmp_path / "v" / "gemm_engine.lef", "w") as handle:
        handle.write(LEF)
    assert manifest(tmp_path / "v", "write", ["800=1.25", "900=1.111"]).returncode == 0
    assert manifest(tmp_path / "v", "check", ["800=1.25", "900=1.111"]).returncode == 0
    result = manifest(tmp_path / "v", "check", ["800=1.25"])
    assert result.returncode == 1
    assert "names the grades" in result.stdout
