"""flow/gemm_tile/floorplan.tcl on small netlists: the floorplan stops a netlist that fills more of
the core than TILE_MAX_UTILIZATION allows or less than TILE_MIN_UTILIZATION, counting each flop as
its scan twin, and passes one between them. The router runs the script, as in the flow; PNR_EXE
names it (the Makefile's script-test sets it)."""

import os
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOORPLAN = os.path.join(ROOT, "flow", "gemm_tile", "floorplan.tcl")
COMMON = os.path.join(ROOT, "flow", "common")
KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
LEFS = [os.path.join(KIT, "asap7_tech_1x_201209.lef"), os.path.join(KIT, "asap7sc7p5t_28_L_1x_220121a.lef")]

# Four flops (0.2916 um2 each as DFFHQNx1, 0.3645 as their scan twin SDFHx1) and four inverters
NETLIST = """module small (clk, d, q);
  input clk;
  input [3:0] d;
  output [3:0] q;
  wire [3:0] n;
%s
endmodule
""" % "\n".join(
    f"  DFFHQNx1_ASAP7_75t_L r{i} (.CLK(clk), .D(d[{i}]), .QN(n[{i}]));\n"
    f"  INVx1_ASAP7_75t_L i{i} (.A(n[{i}]), .Y(q[{i}]));" for i in range(4))


def run_floorplan(tmp_path, ceiling, core="2.160 2.160", floor="", netlist_text=None):
    pnr = os.environ.get("PNR_EXE", "")
    assert pnr and os.access(pnr, os.X_OK), "PNR_EXE must name the router (make script-test sets it)"
    for lef in LEFS:
        assert os.path.exists(lef), f"{lef} is missing (FLOW_HOME)"
    netlist = tmp_path / "small.v"
    netlist.write_text(netlist_text or NETLIST)
    script = tmp_path / "run.tcl"
    script.write_text("\n".join([f"read_lef {lef}" for lef in LEFS] + [
        f"read_verilog {netlist}",
        "link_design small",
        f"source {FLOORPLAN}",
        "puts \"core_area $::env(CORE_AREA)\"",
    ]) + "\n")
    env = dict(os.environ, FLOW_COMMON=COMMON, PLACE_SITE="asap7sc7p5t", TILE_CORE_SIZE=core,
               TILE_MAX_UTILIZATION=str(ceiling), TILE_MIN_UTILIZATION=str(floor), TILE_CORE_MARGIN="0.54",
               SCAN_KEEP_PLAIN="")
    result = subprocess.run([pnr, "-no_init", "-no_splash", "-exit", str(script)], env=env,
                            capture_output=True, text=True, timeout=120, cwd=tmp_path)
    return result.returncode, result.stdout + result.stderr


def cell_sizes():
    # Areas from the LEF, so that the test follows the kit
    sizes = {}
    name = None
    with open(LEFS[1]) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def cell_area(flop="SDFHx1_ASAP7_75t_L"):
    sizes = cell_sizes()
    return 4 * sizes[flop] + 4 * sizes["INVx1_ASAP7_75t_L"]


def flop_netlist(count):
    lines = [f"  DFFHQNx1_ASAP7_75t_L r{i} (.CLK(clk), .D(d), .QN(n[{i}]));\n"
             f"  INVx1_ASAP7_75t_L i{i} (.A(n[{i}]), .Y(q[{i}]));" for i in range(count)]
    return (f"module small (clk, d, q);\n  input clk;\n  input d;\n  output [{count - 1}:0] q;\n"
            f"  wire [{count - 1}:0] n;\n" + "\n".join(lines) + "\nendmodule\n")


def test_under_the_ceiling_passes(tmp_path):
    share = 100 * cell_area() / (2.160 * 2.160)
    status, log = run_floorplan(tmp_path, ceiling=round(share + 1, 1))
    assert status == 0, log
    assert "floorplan: cells" in log and f"at {share:.1f}%" in log, log
    assert "core_area 0.54 0.54 2.7" in log, log


def test_over_the_ceiling_fails(tmp_path):
    share = 100 * cell_area() / (2.160 * 2.160)
    status, log = run_floorplan(tmp_path, ceiling=round(share - 1, 1))
    assert status != 0, log
    assert f"floorplan: the netlist fills {share:.1f}% of the core, over" in log, log


def test_scan_twins_count(tmp_path):
    # Between the plain flops' share and the scan twins' share only the twins' count fails.
    share = 100 * cell_area() / (2.160 * 2.160)
    plain = 100 * cell_area("DFFHQNx1_ASAP7_75t_L") / (2.160 * 2.160)
    assert share - plain > 2, (share, plain)
    status, log = run_floorplan(tmp_path, ceiling=round((share + plain) / 2, 1))
    assert status != 0, log


def test_under_the_floor_fails(tmp_path):
    share = 100 * cell_area() / (2.160 * 2.160)
    status, log = run_floorplan(tmp_path, ceiling=99, floor=round(share + 1, 1))
    assert status != 0, log
    assert f"floorplan: the netlist fills {share:.1f}% of the core, under" in log, log


# The four-column tile's trial netlist held 1,582.8 um2 with its scan twins
# (runs/2026-12-23_c4_trial_synthesis.rst). A netlist of flops and inverters of that area must
# fit the derivative's core between the floor and the ceiling, and fail the released core.
DERIVATIVE_AREA = 1582.8


def derivative_netlist():
    sizes = cell_sizes()
    count = round(DERIVATIVE_AREA / (sizes["SDFHx1_ASAP7_75t_L"] + sizes["INVx1_ASAP7_75t_L"]))
    return flop_netlist(count)


def test_derivative_core_passes(tmp_path):
    status, log = run_floorplan(tmp_path, ceiling=58, floor=57, core="52.110 52.380",
                                netlist_text=derivative_netlist())
    assert status == 0, log
    assert "core 52.110 x 52.380 um" in log, log


def test_released_core_fails_the_derivative(tmp_path):
    status, log = run_floorplan(tmp_path, ceiling=58, floor=57, core="58.374 58.590",
                                netlist_text=derivative_netlist())
    assert status != 0, log
    assert "of the core, under 57%" in log, log


def test_core_off_the_grid_fails(tmp_path):
    status, log = run_floorplan(tmp_path, ceiling=99, core="2.100 2.160")
    assert status != 0, log
    assert "is not a whole number of rows and sites" in log, log


if __name__ == "__main__":
    pytest.main([__file__])
