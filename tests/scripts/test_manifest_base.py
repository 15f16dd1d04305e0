"""flow/gemm_engine/manifest.py write and check with the release's base digests: the manifest names
each digest with its SHA-256, and the check fails when a digest differs, is missing or was not given."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "gemm_engine", "manifest.py")


def setup(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    (views / "gemm_engine.pins").write_text("pin  dir  edge  layer  offset_um  width_um\n")
    bases = []
    for level in ("gemm_tile", "gemm_engine"):
        path = tmp_path / f"{level}.base"
        path.write_text(f"# base digest\ndesign {level}\ninstances 10\n")
        bases.append(str(path))
    root = tmp_path / "checkout"
    root.mkdir()
    subprocess.run(["git", "init", "-q", str(root)], check=True)
    subprocess.run(["git", "-C", str(root), "-c", "user.name=ci", "-c", "user.email=ci@localhost",
                    "commit", "-q", "--allow-empty", "-m", "start"], check=True)
    result = subprocess.run([sys.executable, SCRIPT, "write", str(views), "gemm_engine.pins", "--design",
                             "gemm_engine", "--version", "1.5", "--root", str(root), "--grades", "800=1.25",
                             "--base", *bases, "--compared", "1.2"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return views, bases


def check(views, bases):
    return subprocess.run([sys.executable, SCRIPT, "check", str(views), "gemm_engine.pins", "--design",
                           "gemm_engine", "--grades", "800=1.25", "--base", *bases],
                          capture_output=True, text=True)


def test_manifest_names_the_digests(tmp_path):
    views, bases = setup(tmp_path)
    text = (views / "gemm_engine.manifest").read_text()
    assert "base " in text and "gemm_tile.base" in text and "compared 1.2" in text
    result = check(views, bases)
    assert result.returncode == 0, result.stdout


def test_changed_digest_fails(tmp_path):
    views, bases = setup(tmp_path)
    with open(bases[1], "a") as handle:
        handle.write("instances 11\n")
    result = check(views, bases)
    assert result.returncode != 0
    assert "gemm_engine.base differs from the manifest's" in result.stdout


def test_digest_left_out_fails(tmp_path):
    views, bases = setup(tmp_path)
    result = check(views, bases[:1])
    assert result.returncode != 0
    assert "which was not given" in result.stdout


def test_missing_digest_fails(tmp_path):
    views, bases = setup(tmp_path)
    os.remove(bases[0])
    result = check(views, bases)
    assert result.returncode != 0
    assert "gemm_tile.base differs" in result.stdout
