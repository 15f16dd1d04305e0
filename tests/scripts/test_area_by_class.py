"""scripts/area_by_class.py on a small netlist and LEF: the classes, flavours and endpoint groups
add up, and a master that no LEF gives or a statement that can't be parsed stops the script."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "area_by_class.py")

LEF = """MACRO {name}
  SIZE {width} BY 0.27 ;
  PIN {out}
    DIRECTION OUTPUT ;
  END {out}
  PIN A
    DIRECTION INPUT ;
  END A
END {name}
"""


def write_lef(path):
    text = "".join(LEF.format(name=name, width=width, out=out) for name, width, out in [
        ("INVx1_ASAP7_75t_L", 0.162, "Y"), ("INVx1_ASAP7_75t_R", 0.162, "Y"),
        ("FAx1_ASAP7_75t_SL", 0.540, "CON"), ("SDFHx1_ASAP7_75t_L", 1.350, "QN")])
    path.write_text(text)


NETLIST = r"""module top (a, y);
  input a;
  output y;
  wire n1, n2, q;
  INVx1_ASAP7_75t_L _1_ (.A(a), .Y(n1));
  FAx1_ASAP7_75t_SL _2_ (.A(n1), .CON(n2));
  SDFHx1_ASAP7_75t_L \g_row[0].g_col[1].u_pe.sum_out[3]$_DFF_P_ (.A(n2), .QN(q));
  INVx1_ASAP7_75t_R hold1 (.A(q), .Y(y));
endmodule
"""


def run(tmp_path, netlist):
    lef = tmp_path / "cells.lef"
    write_lef(lef)
    path = tmp_path / "net.v"
    path.write_text(netlist)
    return subprocess.run([sys.executable, SCRIPT, "--netlist", str(path), "--lef", str(lef)],
                          capture_output=True, text=True)


def test_figures(tmp_path):
    result = run(tmp_path, NETLIST)
    assert result.returncode == 0, result.stderr
    out = result.stdout
    total = 0.27 * (0.162 * 2 + 0.540 + 1.350)
    assert f"cells 4 area_um2 {total:.1f}" in out, out
    assert "hold inverter" in out and "adder (FA, HA, MAJ)" in out, out
    lines = [line.split() for line in out.splitlines()]
    group = [line for line in lines if line and line[0] == "u_pe.sum_out"]
    assert group and abs(float(group[0][1]) - 0.27 * (0.162 + 0.540)) < 0.05, out
    assert any(line[:2] == ["RVT", "1"] for line in lines), out


def test_unknown_master_fails(tmp_path):
    result = run(tmp_path, NETLIST.replace("FAx1_ASAP7_75t_SL", "FAx9_ASAP7_75t_SL"))
    assert result.returncode != 0
    assert "is in no LEF" in result.stdout + result.stderr


def test_unparsed_statement_fails(tmp_path):
    result = run(tmp_path, NETLIST.replace("  wire n1, n2, q;", "  wire n1, n2, q;\n  always @(a) y = a;"))
    assert result.returncode != 0
    assert "cannot parse" in result.stdout + result.stderr
