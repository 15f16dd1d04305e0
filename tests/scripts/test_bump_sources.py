"""scripts/bump_sources.py on a small hand-written DEF."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "bump_sources.py")

# Two M9 straps of each rail on a 100 um die, each under a pad at the release's phases
DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 90000 0 ) ( * 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 100000 )
      NEW M9 1600 + SHAPE STRIPE ( 80000 0 ) ( 80000 100000 ) ;
END SPECIALNETS
END DESIGN
"""


def run(tmp_path, *options):
    (tmp_path / "small.def").write_text(DEF)
    out = tmp_path / "bumps.toml"
    if out.exists():
        out.unlink()
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "small.def"), str(out), *options],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result, out.read_text() if out.exists() else None


def sources(text, net):
    body = text.split(f"sources.{net} = [\n")[1].split("\n]")[0]
    return [line.strip().rstrip(",") for line in body.splitlines()]


def test_default_is_the_released_engine(tmp_path):
    result, default = run(tmp_path)
    assert result.returncode == 0
    assert default.startswith("# Bump feed points of the gemm_engine grid, written by")
    assert "# VDD pads centred at (38 + 50i, 38 + 50j) um" in default
    assert "# VSS pads centred at (34.832 + 50i, -7 + 50j) um" in default
    assert len(sources(default, "VDD")) == 20
    assert len(sources(default, "VSS")) == 20

    # Naming the released engine writes the same bytes
    result, named = run(tmp_path, "--design", "gemm_engine")
    assert result.returncode == 0
    assert named == default


def test_design_changes_the_header_alone(tmp_path):
    _, default = run(tmp_path)
    result, derived = run(tmp_path, "--design", "gemm_engine_c4")
    assert result.returncode == 0
    assert derived.splitlines()[0] == ("# Bump feed points of the gemm_engine_c4 grid, written by "
                                       "scripts/bump_sources.py from the")
    assert derived.splitlines()[1:] == default.splitlines()[1:]


def test_origin_moves_one_rail(tmp_path):
    _, default = run(tmp_path)
    result, moved = run(tmp_path, "--design", "gemm_engine_c4", "--origin", "VDD", "44", "20")
    assert result.returncode == 0
    # The grid starts at the pad west of the die, whose inner part holds no strap
    assert "# VDD pads centred at (-6 + 50i, 20 + 50j) um" in moved
    assert sources(moved, "VSS") == sources(default, "VSS")
    assert sources(moved, "VDD")[:5] == [f'["M9", 40.000, {y}.000]' for y in (12, 16, 20, 24, 28)]
    assert len(sources(moved, "VDD")) == 20


def test_origin_off_the_die_is_folded_onto_it(tmp_path):
    result, moved = run(tmp_path, "--origin", "VSS", "134.832", "143")
    assert result.returncode == 0
    assert "# VSS pads centred at (34.832 + 50i, -7 + 50j) um" in moved


def test_unknown_rail_fails(tmp_path):
    result, out = run(tmp_path, "--origin", "VDDQ", "38", "38")
    assert result.returncode == 1
    assert "bump_sources: no rail VDDQ" in result.stderr
    assert out is None


def test_bad_design_name_fails(tmp_path):
    result, out = run(tmp_path, "--design", "gemm engine")
    assert result.returncode == 1
    assert "is not a design name" in result.stderr
    assert out is None


def test_phase_with_no_strap_under_a_pad_fails(tmp_path):
    result, out = run(tmp_path, "--origin", "VDD", "15", "38")
    assert result.returncode == 1
    assert "no M9 strap of VDD lies under a bump" in result.stderr
    assert out is None
