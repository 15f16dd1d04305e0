"""scripts/hold_cells.py on small hand-made netlists: one of each class it should find, and the
inputs it must refuse."""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "hold_cells.py")

LIBERTY = """
library (small) {
  cell (BUF) { area : 0.07; pin (A) { direction : input; } pin (Y) { direction : output; } }
  cell (HB) { area : 0.05;
    pin (A) { direction : input; }
    pin (Y) { direction : output; } }
  cell (AND2) { area : 0.08; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; } }
  cell (SDF) { area : 0.3; ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (CLK) { direction : input; } pin (D) { direction : input; } pin (SI) { direction : input; }
    pin (SE) { direction : input; } pin (QN) { direction : output; } }
  cell (RAM) { area : 10.0; memory () { type : ram; }
    pin (clk) { direction : input; }
    bus (addr) { bus_type : a2; direction : input; }
    bus (rd) { bus_type : a2; direction : output; } }
}
"""

# f0 -> hold1 -> f1/SI is a scan hop; in -> hold2 -> hold3 -> AND -> f0/D starts at a port;
# f1/QN -> hold4 -> RAM addr is an SRAM pin; f0 -> AND2 -> hold5 -> f1/D is register to register.
NETLIST = """
module top (clk, in, se, out);
  input clk; input in; input se; output out;
  wire q0, q1, n1, n2, n3, n4, n5, n6;
  wire [1:0] rd;
  SDF f0 (.CLK(clk), .D(n4), .SI(in), .SE(se), .QN(q0));
  BUF hold1 (.A(q0), .Y(n1));
  SDF f1 (.CLK(clk), .D(n6), .SI(n1), .SE(se), .QN(q1));
  BUF hold2 (.A(in), .Y(n2));
  HB hold3 (.A(n2), .Y(n3));
  AND2 g1 (.A(n3), .B(q1), .Y(n4));
  HB hold4 (.A(q1), .Y(n5));
  RAM ram (.clk(clk), .addr({n5, q0}), .rd(rd));
  AND2 g2 (.A(q0), .B(rd[0]), .Y(n7));
  BUF hold5 (.A(n7), .Y(n6));
  assign out = q1;
endmodule
"""


def run(tmp_path, netlist=NETLIST, extra=()):
    lib = tmp_path / "small.lib"
    lib.write_text(LIBERTY)
    net = tmp_path / "top.v"
    net.write_text(netlist)
    out = tmp_path / "figures.json"
    result = subprocess.run(
        [sys.executable, SCRIPT, "--netlist", str(net), "--lib", str(lib), "--sram", "RAM",
         "--label", "test", "--json", str(out), *extra],
        capture_output=True, text=True)
    return result, out


def test_classes(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    figures = json.loads(out.read_text())
    counts = {name: entry["cells"] for name, entry in figures["classes"].items()}
    assert counts == {"scan_hop": 1, "scan_level": 0, "sram_pin": 1, "level_input": 2,
                      "from_block": 0, "reg_to_reg": 1, "into_block": 0, "other": 0}
    assert figures["repair_cells"] == 5
    assert abs(figures["repair_area_um2"] - 0.31) < 1e-9


def test_unknown_cell_fails(tmp_path):
    result, _ = run(tmp_path, NETLIST.replace("AND2 g1", "NAND9 g1"))
    assert result.returncode == 1
    assert "hold_cells: FAIL" in result.stdout and "NAND9" in result.stdout


def test_power_table_without_a_repair_cell_fails(tmp_path):
    table = tmp_path / "instances.tsv"
    table.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                     "hold1\tBUF\t1e-6\t1e-6\t1e-9\t2e-6\n")
    result, _ = run(tmp_path, extra=["--power", str(table)])
    assert result.returncode == 1
    assert "repair cells have no power" in result.stdout


def test_unparsed_power_line_fails(tmp_path):
    table = tmp_path / "instances.tsv"
    rows = "".join(f"hold{i}\tBUF\t1e-6\t1e-6\t1e-9\t2e-6\n" for i in range(1, 6))
    table.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + rows
                     + "g1\tAND2\tnan?\t0\t0\t0\n")
    result, _ = run(tmp_path, extra=["--power", str(table)])
    assert result.returncode == 1
    assert "can't read line" in result.stdout


def test_power_sums(tmp_path):
    table = tmp_path / "instances.tsv"
    rows = "".join(f"hold{i}\tBUF\t1e-6\t2e-6\t3e-9\t3e-6\n" for i in range(1, 6))
    table.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + rows)
    result, out = run(tmp_path, extra=["--power", str(table)])
    assert result.returncode == 0, result.stdout
    figures = json.loads(out.read_text())
    assert figures["classes"]["level_input"]["power_uw"] == {"internal": 2.0, "switching": 4.0,
                                                              "leakage": 0.006}


def test_empty_hop_table_fails(tmp_path):
    table = tmp_path / "hops.tsv"
    table.write_text("launch\tcapture\tslack_ps\trepair_delay_ps\tlaunch_clock_ps\tcapture_clock_ps\n")
    result, _ = run(tmp_path, extra=["--hops", str(table)])
    assert result.returncode == 1
    assert "no scan hop" in result.stdout


def test_hop_figures(tmp_path):
    table = tmp_path / "hops.tsv"
    table.write_text("launch\tcapture\tslack_ps\trepair_delay_ps\tlaunch_clock_ps\tcapture_clock_ps\n"
                     "f0\tf1\t15.0\t10.0\t100.0\t104.0\n")
    result, out = run(tmp_path, extra=["--hops", str(table)])
    assert result.returncode == 0, result.stdout
    hops = json.loads(out.read_text())["hops"]
    assert hops["repaired"] == 1
    assert hops["slack_before_ps_q"] == [5.0] * 5
    assert hops["skew_ps_q"] == [4.0] * 5
