"""scripts/check_engine_pins.py on a small engine DEF of 2 x 2 tiles named tile_c9 with two stream pin
pairs: the tile master comes from the tile LEF, and a wrong master, tile count or pair count fails."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_engine_pins.py")

# Tiles of 30 x 30 um with channels of 5 um, in a die of 100 x 100 um
TILES = {(0, 0): (10000, 60000), (0, 1): (45000, 60000), (1, 0): (10000, 25000), (1, 1): (45000, 25000)}

PINS = [("west_act_valid", "INPUT", 0, 30000), ("west_act_ready", "OUTPUT", 0, 40000),
        ("east_act_valid", "OUTPUT", 100000, 30000), ("east_act_ready", "INPUT", 100000, 40000)]


def engine_def(master="tile_c9"):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN engine_c9 ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", f"PINS {len(PINS)} ;"]
    for name, direction, x, y in PINS:
        lines += [f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  "  + PORT", "    + LAYER M4 ( -16 -100 ) ( 16 100 )", f"    + PLACED ( {x} {y} ) N ;"]
    lines += ["END PINS", f"COMPONENTS {len(TILES)} ;"]
    for (row, column), (x, y) in sorted(TILES.items()):
        lines.append(f"- u_tile_{row}_{column} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def tile_lef(macros=("tile_c9",)):
    lines = ["VERSION 5.8 ;"]
    for name in macros:
        lines += [f"MACRO {name}", "  CLASS BLOCK ;", "  SIZE 30 BY 30 ;", f"END {name}"]
    return "\n".join(lines + ["END LIBRARY"]) + "\n"


def run(tmp_path, *extra, definition=None, lef=None):
    (tmp_path / "engine.def").write_text(definition or engine_def())
    (tmp_path / "tile.lef").write_text(lef or tile_lef())
    done = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "engine.def"), str(tmp_path / "tile.lef"),
                           *extra], capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr


def test_small_engine_passes(tmp_path):
    code, out = run(tmp_path, "--pairs", "2", "--tiles", "4")
    assert code == 0, out
    assert "2 pin pairs and 4 tiles checked, 0 faults" in out


def test_named_master_passes(tmp_path):
    code, out = run(tmp_path, "--pairs", "2", "--tiles", "4", "--tile-master", "tile_c9",
                    lef=tile_lef(("tile_c9", "spare_c9")))
    assert code == 0, out


def test_master_missing_from_the_lef_fails(tmp_path):
    code, out = run(tmp_path, "--pairs", "2", "--tiles", "4", "--tile-master", "gemm_tile")
    assert code != 0
    assert "gives no size of a macro gemm_tile" in out


def test_two_macros_without_a_master_fail(tmp_path):
    code, out = run(tmp_path, "--pairs", "2", "--tiles", "4", lef=tile_lef(("tile_c9", "spare_c9")))
    assert code != 0
    assert "holds 2 macros, so --tile-master must name the tile" in out


def test_tiles_of_another_master_fail(tmp_path):
    code, out = run(tmp_path, "--pairs", "2", "--tiles", "4", definition=engine_def("gemm_tile"))
    assert code == 1
    assert "FAIL 0 tiles of tile_c9 found, not 4" in out


def test_released_counts_fail_on_the_small_engine(tmp_path):
    code, out = run(tmp_path)
    assert code == 1
    assert "FAIL 2 west_act_* pins, not 131" in out
    assert "FAIL 4 tiles of tile_c9 found, not 16" in out
