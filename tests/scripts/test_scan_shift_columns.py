"""scripts/scan_shift.py --tile-columns on a small engine of 2 x 2 tiles named tile_c9: chain
2j + c must run down tile column j through each tile's chain c, with the grid read from the tiles'
names. A chain that crosses to another column, and tiles that don't fill a grid, fail."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift.py")

# Two chains of one flop each
TILE = """module tile_c9 (core_clk, scan_en, d, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(d), .SI(scan_in[0]), .SE(scan_en), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L f1 (.CLK(core_clk), .D(d), .SI(scan_in[1]), .SE(scan_en), .QN(scan_out[1]));
endmodule
"""

ROWS = 2
COLUMNS = 2


def engine(names=None):
    """The engine, with the tile at row r, column c named names[(r, c)] (u_tile_r_c by default)."""
    names = names or {}
    lines = ["module engine_c9 (core_clk, scan_en, d, scan_in, scan_out);",
             "  input core_clk;", "  input scan_en;", "  input d;",
             f"  input [{2 * COLUMNS - 1}:0] scan_in;", f"  output [{2 * COLUMNS - 1}:0] scan_out;"]
    for column in range(COLUMNS):
        for row in range(ROWS - 1):
            lines.append(f"  wire [1:0] link_{row}_{column};")
    for row in range(ROWS):
        for column in range(COLUMNS):
            name = names.get((row, column), f"u_tile_{row}_{column}")
            chain_in = (f"{{scan_in[{2 * column + 1}], scan_in[{2 * column}]}}" if row == 0
                        else f"link_{row - 1}_{column}")
            chain_out = (f"{{scan_out[{2 * column + 1}], scan_out[{2 * column}]}}" if row == ROWS - 1
                         else f"link_{row}_{column}")
            lines.append(f"  tile_c9 {name} (.core_clk(core_clk), .scan_en(scan_en), .d(d), "
                         f".scan_in({chain_in}), .scan_out({chain_out}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


@pytest.fixture(scope="module")
def models():
    assert "FLOW_HOME" in os.environ, "FLOW_HOME is not set, so the kit's cell models can't be found"
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    assert os.path.isdir(path), f"no cell models in {path}"
    return path


def run(tmp_path, models, netlist, copies=ROWS * COLUMNS):
    (tmp_path / "tile.v").write_text(TILE)
    (tmp_path / "engine.v").write_text(netlist)
    result = subprocess.run(
        [sys.executable, SCRIPT, "--netlist", str(tmp_path / "engine.v"), "--chains", str(2 * COLUMNS),
         "--tile-netlist", str(tmp_path / "tile.v"), "--tile-copies", str(copies), "--tile-columns",
         "--models", models, "--out", str(tmp_path / "scan")],
        capture_output=True, text=True, timeout=120)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def test_columns_of_the_grid_pass(tmp_path, models):
    code, out = run(tmp_path, models, engine())
    assert code == 0, out
    assert "chain 2: 2 registers (0 own, tiles u_tile_0_1[0] u_tile_1_1[0])" in out
    assert "chain 3: 2 registers (0 own, tiles u_tile_0_1[1] u_tile_1_1[1])" in out


def test_chain_across_columns_fails(tmp_path, models):
    # Column 0's second tile is named as column 1's, and the other way round.
    netlist = engine({(1, 0): "u_tile_1_1", (1, 1): "u_tile_1_0"})
    code, out = run(tmp_path, models, netlist)
    assert code == 1
    assert "scan_shift: FAIL, chain 0 passes u_tile_0_0[0] u_tile_1_1[0], not u_tile_0_0[0] u_tile_1_0[0]" in out


def test_tiles_off_the_grid_fail(tmp_path, models):
    code, out = run(tmp_path, models, engine({(1, 1): "u_tile_2_1"}))
    assert code == 1
    assert "scan_shift: FAIL, the 4 tiles of engine_c9 don't fill a grid of 3 rows and 2 columns" in out


def test_tile_without_a_grid_name_fails(tmp_path, models):
    code, out = run(tmp_path, models, engine({(1, 1): "u_corner"}))
    assert code == 1
    assert "scan_shift: FAIL, tile u_corner of engine_c9 is not named u_tile_ROW_COLUMN" in out
