"""scripts/vt_share.py on a small engine of two tiles whose master is not gemm_tile: the master is
taken from the tile's netlist, and a wrong --tile-master fails."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "vt_share.py")

# One SLVT cell of four
TILE = """module tile_c9 (a, y);
  input a;
  output y;
  wire n0, n1, n2;
  BUFx2_ASAP7_75t_SL u_0 (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_L u_1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_L u_2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u_3 (.A(n2), .Y(y));
endmodule
"""

ENGINE = """module engine_c9 (a, y);
  input a;
  output y;
  wire n0, n1, n2;
  BUFx2_ASAP7_75t_L u_in (.A(a), .Y(n0));
  tile_c9 u_tile_0_0 (.a(n0), .y(n1));
  tile_c9 u_tile_0_1 (.a(n1), .y(n2));
  BUFx2_ASAP7_75t_L u_out (.A(n2), .Y(y));
endmodule
"""


def run(tmp_path, *extra):
    (tmp_path / "tile.v").write_text(TILE)
    (tmp_path / "engine.v").write_text(ENGINE)
    done = subprocess.run([sys.executable, SCRIPT, "--tile", str(tmp_path / "tile.v"),
                           "--engine", str(tmp_path / "engine.v"), *extra],
                          capture_output=True, text=True, timeout=60)
    return done.returncode, done.stdout + done.stderr


def test_master_from_the_tile_netlist(tmp_path):
    code, out = run(tmp_path, "--tile-copies", "2")
    assert code == 0, out
    # 2 SLVT cells of 2 x 4 + 2
    assert "vt_share: PASS, SLVT share tile 25.0%, engine own 0.0%, whole 20.0%" in out


def test_named_master_passes(tmp_path):
    code, out = run(tmp_path, "--tile-copies", "2", "--tile-master", "tile_c9")
    assert code == 0, out


def test_wrong_master_fails(tmp_path):
    code, out = run(tmp_path, "--tile-copies", "2", "--tile-master", "gemm_tile")
    assert code == 1
    assert "engine own has masters that are neither cells nor known macros: tile_c9" in out
    assert "the engine holds 0 copies of gemm_tile, not 2" in out


def test_wrong_copy_count_fails(tmp_path):
    code, out = run(tmp_path)
    assert code == 1
    assert "the engine holds 2 copies of tile_c9, not 16" in out
