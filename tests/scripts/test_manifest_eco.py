"""flow/gemm_engine/manifest.py write and check with an ECO's start digest and its list of spares in
use: the check passes the manifest as written, and fails on another list, another start digest, a
start digest that was not given and an empty list."""

import subprocess
import sys

from test_manifest_base import SCRIPT, setup


def write(views, bases, start, spares):
    root = views.parent / "checkout"
    return subprocess.run([sys.executable, SCRIPT, "write", str(views), "gemm_engine.pins", "--design",
                           "gemm_engine", "--version", "1.6", "--root", str(root), "--grades", "800=1.25",
                           "--base", *bases, "--compared", "1.2", "--start", start, "--spares", spares],
                          capture_output=True, text=True)


def check(views, bases, *more):
    return subprocess.run([sys.executable, SCRIPT, "check", str(views), "gemm_engine.pins", "--design",
                           "gemm_engine", "--grades", "800=1.25", "--base", *bases, *more],
                          capture_output=True, text=True)


def eco_setup(tmp_path):
    views, bases = setup(tmp_path)
    spares = tmp_path / "spares_used.txt"
    spares.write_text("# used\nspare_ahbregs_nand2x1_0\nspare_ahbregs_sdfhx1_0\n")
    result = write(views, bases, bases[1], str(spares))
    assert result.returncode == 0, result.stdout + result.stderr
    return views, bases, spares


def test_manifest_names_start_and_spares(tmp_path):
    views, bases, spares = eco_setup(tmp_path)
    text = (views / "gemm_engine.manifest").read_text()
    assert "spare spare_ahbregs_sdfhx1_0" in text and "gemm_engine.base" in text
    result = check(views, bases, "--start", bases[1], "--spares", str(spares))
    assert result.returncode == 0, result.stdout


def test_other_spares_fail(tmp_path):
    views, bases, spares = eco_setup(tmp_path)
    spares.write_text("spare_ahbregs_nand2x1_0\n")
    result = check(views, bases, "--start", bases[1], "--spares", str(spares))
    assert result.returncode != 0
    assert "names the spares" in result.stdout


def test_other_start_fails(tmp_path):
    views, bases, spares = eco_setup(tmp_path)
    result = check(views, bases, "--start", bases[0], "--spares", str(spares))
    assert result.returncode != 0
    assert "start digest" in result.stdout


def test_start_not_given_fails(tmp_path):
    views, bases, spares = eco_setup(tmp_path)
    result = check(views, bases, "--spares", str(spares))
    assert result.returncode != 0
    assert "which was not given" in result.stdout


def test_empty_spare_list_fails(tmp_path):
    views, bases, spares = eco_setup(tmp_path)
    spares.write_text("# none\n")
    result = check(views, bases, "--start", bases[1], "--spares", str(spares))
    assert result.returncode != 0
    assert "lists no spare" in result.stdout + result.stderr
