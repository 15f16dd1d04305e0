"""scripts/timing_common.tcl's flat_find_tiles on a small engine of two tiles: the tile master is
read from the linked design, and a wrong TILE_MASTER or copy count fails."""

import os
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMMON = os.path.join(ROOT, "scripts", "timing_common.tcl")
STA = shutil.which("sta")
LIB = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM",
                   "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz")

TILE = """module tile_c9 (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_L u_buf (.A(a), .Y(y));
endmodule
"""

ENGINE = """module engine_c9 (a, y);
  input a;
  output y;
  wire mid;
  wire own;
  tile_c9 u_tile_0_0 (.a(a), .y(mid));
  tile_c9 u_tile_0_1 (.a(mid), .y(own));
  BUFx2_ASAP7_75t_L u_own (.A(own), .Y(y));
endmodule
"""

# A second hierarchical master beside the tiles
OTHER = """module other_c9 (a, y);
  input a;
  output y;
  BUFx2_ASAP7_75t_L u_buf (.A(a), .Y(y));
endmodule
"""


def run(tmp_path, engine=ENGINE, more_modules="", **settings):
    assert STA is not None, "the timer (sta) is not on the path"
    assert os.path.exists(LIB), f"{LIB} is missing (FLOW_HOME)"
    (tmp_path / "tile.v").write_text(TILE + more_modules)
    (tmp_path / "engine.v").write_text(engine)
    script = tmp_path / "tiles.tcl"
    script.write_text("\n".join([
        f"source {COMMON}",
        f"read_liberty {LIB}",
        "read_verilog tile.v",
        "read_verilog engine.v",
        "link_design engine_c9",
        'if {[catch {flat_find_tiles} error]} { puts "tiles: FAIL, $error"; exit 1 }',
        'puts "tiles: $::flat_tiles"',
    ]) + "\n")
    env = dict(os.environ, TILE_COPIES="2")
    env.pop("TILE_MASTER", None)
    env.update(settings)
    done = subprocess.run([STA, "-no_init", "-exit", str(script)], env=env, capture_output=True,
                          text=True, timeout=120, cwd=tmp_path)
    return done.returncode, done.stdout + done.stderr


def test_master_read_from_the_design(tmp_path):
    code, out = run(tmp_path)
    assert code == 0, out
    assert "tiles: u_tile_0_0 u_tile_0_1" in out


def test_named_master_passes(tmp_path):
    code, out = run(tmp_path, TILE_MASTER="tile_c9")
    assert code == 0, out
    assert "tiles: u_tile_0_0 u_tile_0_1" in out


def test_wrong_master_fails(tmp_path):
    code, out = run(tmp_path, TILE_MASTER="gemm_tile")
    assert code == 1
    assert "tiles: FAIL, found 0 instances of gemm_tile, expected 2" in out


def test_wrong_copy_count_fails(tmp_path):
    code, out = run(tmp_path, TILE_COPIES="16")
    assert code == 1
    assert "tiles: FAIL, found 2 instances of tile_c9, expected 16" in out


def test_two_hierarchical_masters_fail(tmp_path):
    engine = ENGINE.replace("tile_c9 u_tile_0_1", "other_c9 u_tile_0_1")
    code, out = run(tmp_path, engine, OTHER)
    assert code == 1
    assert "hierarchical instances of 2 masters" in out and "TILE_MASTER must name the tile" in out
