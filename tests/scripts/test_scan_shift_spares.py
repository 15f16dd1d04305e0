"""scripts/scan_shift.py on a two-flop chain with a spare cluster beside it."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift.py")

# scan_in -> f0 -> f1 -> scan_out, inverting once at each flop
CHAIN = """
module top (clk, scan_en, din, scan_in, scan_out, dout);
  input clk;
  input scan_en;
  input din;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output dout;
  wire n0;
  wire spare_c0_tielo;
  wire spare_c0_nand;
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(din), .SI(scan_in[0]), .SE(scan_en), .QN(n0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(n0), .SI(n0), .SE(scan_en), .QN(scan_out[0]));
  INVx1_ASAP7_75t_L u_out (.A(n0), .Y(dout));
  TIELOx1_ASAP7_75t_L spare_c0_tielox1_0 (.L(spare_c0_tielo));
  TIEHIx1_ASAP7_75t_L spare_c0_tiehix1_0 (.H());
  NAND2xp5_ASAP7_75t_L spare_c0_nand2xp5_0 (.A(spare_c0_tielo), .B(spare_c0_tielo), .Y());
  SDFHx1_ASAP7_75t_L spare_c0_sdfhx1_0 (.CLK(clk), .D(spare_c0_tielo), .SI(spare_c0_tielo),
    .SE(spare_c0_tielo), .QN());
endmodule
"""

SPARE_QN_OPEN = ".QN());"
SPARE_QN_DRIVING = ".QN(spare_c0_nand));\n  INVx1_ASAP7_75t_L u_fix (.A(spare_c0_nand), .Y());"


@pytest.fixture(scope="module")
def models():
    assert "FLOW_HOME" in os.environ, "FLOW_HOME is not set, so the kit's cell models can't be found"
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    assert os.path.isdir(path), f"no cell models in {path}"
    return path


def run(tmp_path, models, netlist=CHAIN, extra=()):
    source = tmp_path / "top.v"
    source.write_text(netlist)
    result = subprocess.run(
        [sys.executable, SCRIPT, "--netlist", str(source), "--chains", "1", "--models", models,
         "--out", str(tmp_path / "scan"), *extra],
        capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def test_unused_spare_passes(tmp_path, models):
    result = run(tmp_path, models)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  top: 1 unused spare flops off the chains" in result.stdout
    assert "chain 0: 2 registers (2 own) on clk/rise, not inverting" in result.stdout
    cells = (tmp_path / "scan" / "cells.v").read_text()
    assert "module TIELOx1_ASAP7_75t_L" in cells and "module TIEHIx1_ASAP7_75t_L" in cells


def test_spare_driving_a_load_fails(tmp_path, models):
    result = run(tmp_path, models, CHAIN.replace(SPARE_QN_OPEN, SPARE_QN_DRIVING))
    assert result.returncode == 1
    assert ("scan_shift: FAIL, 1 scan flops of top are on no chain, such as spare_c0_sdfhx1_0 "
            "(QN drives spare_c0_nand)") in result.stdout


def test_spare_on_scan_enable_fails(tmp_path, models):
    result = run(tmp_path, models, CHAIN.replace(".SE(spare_c0_tielo)", ".SE(scan_en)"))
    assert result.returncode == 1
    assert ("scan_shift: FAIL, 1 scan flops of top are on no chain, such as spare_c0_sdfhx1_0 "
            "(SE is on scan_en, not a tie net)") in result.stdout


def test_plain_flop_off_the_chain_fails(tmp_path, models):
    stray = "  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(din), .SI(din), .SE(scan_en), .QN());\nendmodule"
    result = run(tmp_path, models, CHAIN.replace("endmodule", stray))
    assert result.returncode == 1
    assert ("scan_shift: FAIL, 1 scan flops of top are on no chain, such as f2 "
            "(D is on din, not a tie net)") in result.stdout


def test_listed_used_spare_passes(tmp_path, models):
    listing = tmp_path / "spares_used.txt"
    listing.write_text("# in use since the first metal fix\n\nspare_c0_sdfhx1_0  # u_fix\n")
    result = run(tmp_path, models, CHAIN.replace(SPARE_QN_OPEN, SPARE_QN_DRIVING),
                 ["--used-spares", str(listing)])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  top: 0 unused spare flops off the chains" in result.stdout


def test_missing_used_spares_file_fails(tmp_path, models):
    result = run(tmp_path, models, extra=["--used-spares", str(tmp_path / "absent.txt")])
    assert result.returncode == 1
    assert "scan_shift: FAIL" in result.stdout and "absent.txt" in result.stdout


def test_used_spare_flop_listed_passes(tmp_path, models):
    netlist = CHAIN.replace(SPARE_QN_OPEN, SPARE_QN_DRIVING).replace(".D(spare_c0_tielo)", ".D(din)")
    listing = tmp_path / "spares_used.txt"
    listing.write_text("spare_c0_sdfhx1_0\n")
    result = run(tmp_path, models, netlist, ["--used-spares", str(listing)])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "  top: 0 unused spare flops off the chains" in result.stdout

    # Not listed, the same flop fails
    result = run(tmp_path, models, netlist)
    assert result.returncode == 1
    assert ("scan_shift: FAIL, 1 scan flops of top are on no chain, such as spare_c0_sdfhx1_0 "
            "(D is on din, not a tie net)") in result.stdout


def test_listed_plain_scan_flop_fails(tmp_path, models):
    listing = tmp_path / "spares_used.txt"
    listing.write_text("f1\n")
    result = run(tmp_path, models, extra=["--used-spares", str(listing)])
    assert result.returncode == 1
    assert (f"scan_shift: FAIL, {listing} lists 1 names that are no spare flop of top: "
            "f1 is not named as a spare (spare_<cluster>_<kind>_<n>)") in result.stdout


def test_listed_combinational_spare_fails(tmp_path, models):
    listing = tmp_path / "spares_used.txt"
    listing.write_text("spare_c0_nand2xp5_0\n")
    result = run(tmp_path, models, extra=["--used-spares", str(listing)])
    assert result.returncode == 1
    assert (f"scan_shift: FAIL, {listing} lists 1 names that are no spare flop of top: "
            "spare_c0_nand2xp5_0 is a nand2xp5 spare, not a spare flop") in result.stdout


def test_listed_absent_spare_flop_fails(tmp_path, models):
    listing = tmp_path / "spares_used.txt"
    listing.write_text("spare_c0_sdfhx1_1\n")
    result = run(tmp_path, models, extra=["--used-spares", str(listing)])
    assert result.returncode == 1
    assert "lists 1 names that are no scan flop of top, such as spare_c0_sdfhx1_1" in result.stdout
