"""scripts/xcheck_tb.sv around a stub engine named engine_c9, in Icarus Verilog, with the stub named
by XCHECK_DUT in the file list as tools/checks.mk writes it: known outputs pass, an unknown one
fails, and a file list that doesn't name the stub fails."""

import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "scripts", "xcheck_tb.sv")
COMPILER = shutil.which("iverilog")
RUNNER = shutil.which("vvp")

STUB = """module engine_c9 (
  input  logic         core_clk, core_rst_n, fabric_clk, fabric_rst_n,
  input  logic         west_act_valid, west_act_last,
  input  logic [127:0] west_act_data,
  output logic         west_act_ready,
  output logic         east_act_valid, east_act_last,
  output logic [127:0] east_act_data,
  input  logic         east_act_ready,
  output logic         south_psum_valid, south_psum_last,
  output logic [511:0] south_psum_data,
  output logic         op_req_valid,
  output logic [31:0]  op_req_addr,
  input  logic         op_req_ready, op_rsp_valid,
  input  logic [127:0] op_rsp_data,
  input  logic         asg_valid,
  input  logic [31:0]  asg_data,
  output logic         asg_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout, ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);
  assign west_act_ready = core_rst_n;
  assign {east_act_valid, east_act_last, east_act_data} = '0;
  assign {south_psum_valid, south_psum_last, south_psum_data} = '0;
  assign {op_req_valid, op_req_addr} = '0;
  assign asg_ready = 1'b1;
  assign {ahb_hreadyout, ahb_hresp, ahb_hrdata} = {1'b1, 1'b0, 32'd0};
  assign scan_out = scan_in;
endmodule
"""


@pytest.fixture(scope="module")
def simulator():
    assert COMPILER and RUNNER, "Icarus Verilog (iverilog, vvp) is not on the path"


def run(tmp_path, stub=STUB, define="+define+XCHECK_DUT=engine_c9"):
    (tmp_path / "stub.sv").write_text(stub)
    (tmp_path / "files.f").write_text("\n".join([str(tmp_path / "stub.sv"), BENCH] + ([define] if define else []))
                                      + "\n")
    compiled = subprocess.run([COMPILER, "-g2012", "-o", str(tmp_path / "sim.vvp"), "-s", "xcheck_tb",
                               "-c", str(tmp_path / "files.f")], capture_output=True, text=True, timeout=120)
    if compiled.returncode != 0:
        return compiled.returncode, compiled.stdout + compiled.stderr
    done = subprocess.run([RUNNER, "-n", str(tmp_path / "sim.vvp")], capture_output=True, text=True,
                          timeout=120, cwd=tmp_path)
    return done.returncode, done.stdout + done.stderr


def test_known_outputs_pass(tmp_path, simulator):
    code, out = run(tmp_path)
    assert code == 0, out
    assert "xcheck: PASS, 7 control outputs known in 400 core and" in out


def test_unknown_output_fails(tmp_path, simulator):
    code, out = run(tmp_path, STUB.replace("assign asg_ready = 1'b1;", "assign asg_ready = 1'bx;"))
    assert "xcheck: PASS" not in out
    assert "xcheck: asg_ready is x" in out
    assert "xcheck: FAIL, 400 unknown control outputs" in out


def test_stub_not_named_fails(tmp_path, simulator):
    code, out = run(tmp_path, define=None)
    assert code != 0
    assert "xcheck: PASS" not in out
    assert "gemm_engine" in out
