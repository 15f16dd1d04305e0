"""scripts/spare_inventory.tcl on a small tile-shaped design (ten PEs of two registers on one chain,
and eight in a four-column variant) and a small engine-shaped one (two registers a unit), spares
made by flow/common/spares.tcl as in the flow. The router runs both scripts; PNR_EXE names it (make
script-test sets it)."""

import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMMON = os.path.join(ROOT, "flow", "common")
CHECK = os.path.join(ROOT, "scripts", "spare_inventory.tcl")
KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
LEFS = [os.path.join(KIT, "asap7_tech_1x_201209.lef"), os.path.join(KIT, "asap7sc7p5t_28_L_1x_220121a.lef")]

def pe_registers(columns):
    return [(row, column, bit) for row in range(2) for column in range(columns) for bit in range(2)]


REGISTERS = pe_registers(5)


def register(row, column, bit):
    return f"g_row[{row}].g_col[{column}].u_pe.q[{bit}]"


# The PE rows and columns are counted from act_in_valid and wt_we, one bit a row and a column.
def netlist(columns=5):
    registers = pe_registers(columns)
    lines = ["module small (core_clk, scan_en, scan_in, scan_out, d, act_in_valid, wt_we);",
             "  input core_clk, scan_en, scan_in;", "  output scan_out;",
             "  input [1:0] act_in_valid;", f"  input [{columns - 1}:0] wt_we;",
             f"  input [{len(registers) - 1}:0] d;", f"  wire [{len(registers)}:0] chain;",
             "  assign chain[0] = scan_in;", f"  assign scan_out = chain[{len(registers)}];"]
    for index, (row, column, bit) in enumerate(registers):
        lines.append(f"  SDFHx1_ASAP7_75t_L \\{register(row, column, bit)} (.CLK(core_clk), .D(d[{index}]), "
                     f".SE(scan_en), .SI(chain[{index}]), .QN(chain[{index + 1}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def router(tmp_path, commands, env=None, name="run.tcl"):
    pnr = os.environ.get("PNR_EXE", "")
    assert pnr and os.access(pnr, os.X_OK), "PNR_EXE must name the router (make script-test sets it)"
    for lef in LEFS:
        assert os.path.exists(lef), f"{lef} is missing (FLOW_HOME)"
    script = tmp_path / name
    script.write_text("\n".join(commands) + "\n")
    result = subprocess.run([pnr, "-no_init", "-no_splash", "-exit", str(script)],
                            env=dict(os.environ, FLOW_COMMON=COMMON, **(env or {})),
                            capture_output=True, text=True, timeout=300, cwd=tmp_path)
    return result.returncode, result.stdout + result.stderr


def build_tile(folder, columns):
    (folder / "small.v").write_text(netlist(columns))
    place = []
    for row, column, bit in pe_registers(columns):
        x = 4.0 + 7.0 * column
        y = 33.0 - 16.0 * row - 6.0 * bit
        name = register(row, column, bit).replace("[", "\\[").replace("]", "\\]")
        place.append(f"set inst [$block findInst {{{name}}}]")
        place.append(f"$inst setLocation [expr {{int({x} * 1000)}}] [expr {{int({y} * 1000)}}]")
        place.append("$inst setPlacementStatus PLACED")
    code, log = router(folder, [f"read_lef {lef}" for lef in LEFS] + [
        "read_verilog small.v", "link_design small",
        "initialize_floorplan -site asap7sc7p5t -die_area {0 0 40 40} -core_area {1 1 39 39}",
        "set block [ord::get_db_block]",
        *place,
        f"source {os.path.join(COMMON, 'spares.tcl')}",
        "detailed_placement",
        "write_db small.odb",
    ], env={"SPARE_LEVEL": "tile"}, name="build.tcl")
    assert code == 0, log
    (folder / "used.txt").write_text("# spares in use\n")
    return folder


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    """The small design, placed, with its spares"""
    return build_tile(tmp_path_factory.mktemp("spares"), 5)


@pytest.fixture(scope="module")
def built_four(tmp_path_factory):
    """The same with four PE columns"""
    return build_tile(tmp_path_factory.mktemp("spares_four"), 4)


def inventory(folder, database, used="used.txt", level="tile", more=None):
    return router(folder, [f"source {CHECK}"], env={
        "DB": database, "LEVEL": level, "SPARE_USED": used, "SCAN_KEEP_PLAIN": "", **(more or {})},
        name="check.tcl")


def variant(folder, name, commands, source="small.odb"):
    code, log = router(folder, [f"read_db {source}", "set block [ord::get_db_block]", *commands,
                                f"write_db {name}"], name=f"make_{name}.tcl")
    assert code == 0, log
    return name


def test_built_design_passes(built):
    code, log = inventory(built, "small.odb")
    assert code == 0, log
    assert "spare_inventory: PASS small" in log
    assert "spare_inventory: small 20 clusters, 260 cells" in log, log


def test_four_columns_pass(built_four):
    code, log = inventory(built_four, "small.odb")
    assert code == 0, log
    assert "spare_inventory: small 16 clusters, 208 cells" in log, log
    assert "spare_inventory: PASS small" in log


def test_column_beyond_the_plan_fails(built_four):
    database = variant(built_four, "wide.odb", [
        "set net [odb::dbNet_create $block extra_we]",
        "odb::dbBTerm_create $net {wt_we[4]}",
    ])
    code, log = inventory(built_four, database)
    assert code != 0
    assert "spare_inventory: FAIL small, the plan has no cluster r0c4n" in log


def test_tile_without_column_ports_fails(built):
    database = variant(built, "no_columns.odb", [
        "foreach bterm [$block getBTerms] {",
        "    if {[string match wt_we* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }",
        "}",
    ])
    code, log = inventory(built, database)
    assert code != 0
    assert "spare_inventory: FAIL small, no act_in_valid or wt_we port gives the PE rows and columns" in log


def test_removed_spare_fails(built):
    database = variant(built, "removed.odb", [
        "[$block findNet spare_r0c2n_tielo] setDoNotTouch 0",
        "set gone [$block findInst spare_r0c2n_nand2x1_1]", "$gone setDoNotTouch 0", "odb::dbInst_destroy $gone"])
    code, log = inventory(built, database)
    assert code != 0
    assert "planned spares are missing, such as spare_r0c2n_nand2x1_1" in log


def test_spare_flop_driving_a_net_fails(built):
    commands = [
        "set net [odb::dbNet_create $block used_net]",
        "[[$block findInst spare_r1c1s_sdfhx1_0] findITerm QN] connect $net",
        "set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] load]",
        "$load setLocation 20000 20000",
        "$load setPlacementStatus PLACED",
        "[$load findITerm A] connect $net",
    ]
    database = variant(built, "driving.odb", commands)
    code, log = inventory(built, database)
    assert code != 0
    assert "spare_r1c1s_sdfhx1_0 is not listed as used" in log

    # Listed as used, the same flop passes
    (built / "used_one.txt").write_text("spare_r1c1s_sdfhx1_0\n")
    code, log = inventory(built, database, used="used_one.txt")
    assert code == 0, log


def test_flop_off_the_chain_fails(built):
    name = register(0, 0, 0).replace("[", "\\[").replace("]", "\\]")
    commands = [
        f"set inst [$block findInst {{{name}}}]",
        "set tie [$block findNet spare_r0c0n_tielo]",
        "$tie setDoNotTouch 0",
        "[$inst findITerm SI] connect $tie",
    ]
    database = variant(built, "off_chain.odb", commands)
    code, log = inventory(built, database)
    assert code != 0
    assert "neither on a chain nor listed as used spares" in log


def test_spare_combinational_input_off_tie_fails(built):
    commands = [
        "set net [odb::dbNet_create $block other]",
        "[$block findNet spare_r0c4s_tielo] setDoNotTouch 0",
        "set spare [$block findInst spare_r0c4s_nor2x1_0]",
        "$spare setDoNotTouch 0",
        "[$spare findITerm A] connect $net",
    ]
    database = variant(built, "untied.odb", commands)
    code, log = inventory(built, database)
    assert code != 0
    assert "spare_r0c4s_nor2x1_0 is not listed as used, but its input A is off the tie nets" in log


def test_missing_plan_fails(built):
    database = variant(built, "no_plan.odb", ["odb::dbProperty_destroy [odb::dbStringProperty_find $block spare_clusters]"])
    code, log = inventory(built, database)
    assert code != 0
    assert "records no spare clusters" in log


def test_missing_input_fails(built):
    code, log = inventory(built, "small.odb", used="none.txt")
    assert code != 0
    assert "spare_inventory: FAIL, SPARE_USED names none.txt, which can't be read" in log


def test_unlisted_used_gate_fails(built):
    commands = [
        "set net [$block findNet {d[3]}]",
        "if {$net eq \"NULL\"} { error \"no net d\\[3\\]\" }",
        "[$block findNet spare_r1c3n_tielo] setDoNotTouch 0",
        "set spare [$block findInst spare_r1c3n_nand2x1_0]",
        "$spare setDoNotTouch 0",
        "[$spare findITerm A] connect $net",
    ]
    database = variant(built, "used_gate.odb", commands)
    code, log = inventory(built, database)
    assert code != 0
    assert "spare_r1c3n_nand2x1_0 is not listed as used, but its input A is off the tie nets" in log

    # Listed as used, the same gate passes
    (built / "used_gate.txt").write_text("# the fix\nspare_r1c3n_nand2x1_0\n")
    code, log = inventory(built, database, used="used_gate.txt")
    assert code == 0, log
    assert "; used: 1 NAND2x1" in log


def test_listed_name_that_is_no_spare_fails(built):
    (built / "used_wrong.txt").write_text(f"{register(0, 0, 0)}\nspare_r0c0n_nand2x1_7\n")
    code, log = inventory(built, "small.odb", used="used_wrong.txt")
    assert code != 0
    assert f"used_wrong.txt lists {register(0, 0, 0)}, which is no spare of small" in log
    assert "used_wrong.txt lists spare_r0c0n_nand2x1_7, which is no spare of small" in log


def test_unknown_change_bar_fails(built):
    code, log = inventory(built, "small.odb", more={"SPARE_CHANGE_BAR": "bogus"})
    assert code != 0
    assert "spare_inventory: FAIL, SPARE_CHANGE_BAR is bogus, not margin or bare" in log


# Engine
# Each unit's two registers sit on a grid of 12 um in a 60 x 48 um core, so that every cluster is
# within reach of the change units and each listed spare takes one from the count.
UNITS = ["u_asg_intake", "u_csr_builder", "u_block_walker", "u_operand_port", "u_weight_distributor",
         "u_ahb_regs", "u_cdc_bridge", "u_job_ctrl", "u_act_ingress", "u_act_skew", "u_psum_egress",
         "u_act_ingress.east_fifo"]


def engine_netlist():
    names = [f"{unit}.q{bit}" for unit in UNITS for bit in range(2)]
    lines = ["module engine_small (core_clk, fabric_clk, scan_en, scan_in, scan_out, d);",
             "  input core_clk, fabric_clk, scan_en, scan_in;", "  output scan_out;",
             f"  input [{len(names) - 1}:0] d;", f"  wire [{len(names)}:0] chain;",
             "  assign chain[0] = scan_in;", f"  assign scan_out = chain[{len(names)}];"]
    for index, name in enumerate(names):
        lines.append(f"  SDFHx1_ASAP7_75t_L \\{name} (.CLK(core_clk), .D(d[{index}]), "
                     f".SE(scan_en), .SI(chain[{index}]), .QN(chain[{index + 1}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", names


@pytest.fixture(scope="module")
def built_engine(tmp_path_factory):
    """The small engine, placed, with its spares"""
    folder = tmp_path_factory.mktemp("engine_spares")
    text, names = engine_netlist()
    (folder / "engine_small.v").write_text(text)
    place = []
    for index, name in enumerate(names):
        unit, bit = divmod(index, 2)
        x = 6.0 + 12.0 * (unit % 4) + 3.0 * bit
        y = 8.0 + 12.0 * (unit // 4)
        place.append(f"set inst [$block findInst {{{name}}}]")
        place.append(f"$inst setLocation [expr {{int({x} * 1000)}}] [expr {{int({y} * 1000)}}]")
        place.append("$inst setPlacementStatus PLACED")
    code, log = router(folder, [f"read_lef {lef}" for lef in LEFS] + [
        "read_verilog engine_small.v", "link_design engine_small",
        "initialize_floorplan -site asap7sc7p5t -die_area {0 0 62 50} -core_area {1 1 61 49}",
        "set block [ord::get_db_block]",
        *place,
        f"source {os.path.join(COMMON, 'spares.tcl')}",
        "detailed_placement",
        "write_db engine_small.odb",
    ], env={"SPARE_LEVEL": "engine"}, name="build.tcl")
    assert code == 0, log
    (folder / "used.txt").write_text("# spares in use\n")
    return folder


def inverters_served(log):
    match = re.search(r"at the (margin|bare) bar: INVx1 (\d+)/(\d+)", log)
    assert match, log
    return int(match.group(2))


def test_engine_change_bars(built_engine):
    code, log = inventory(built_engine, "engine_small.odb", level="engine")
    assert code == 0, log
    assert "spare_inventory: PASS engine_small" in log
    assert "at the margin bar: INVx1 " in log and "; margin bar met; used: none" in log
    have = inverters_served(log)
    assert have >= 33, log
    inverters = [f"spare_{cluster}_invx1_{index}" for cluster in
                 ["asgintake", "csrbuilder", "blockwalker", "operandport", "weightdistributor", "ahbregs",
                  "cdcbridge", "jobctrl", "actingress", "actskew", "psumegress", "eastfifo"] for index in range(3)]

    # One inverter short of the margin: fails the margin bar, passes the bare one
    (built_engine / "used_margin.txt").write_text("\n".join(inverters[:have - 32]) + "\n")
    code, log = inventory(built_engine, "engine_small.odb", used="used_margin.txt", level="engine")
    assert code != 0
    assert "hold 32 INVx1, under 33 at the margin bar" in log
    code, log = inventory(built_engine, "engine_small.odb", used="used_margin.txt", level="engine",
                          more={"SPARE_CHANGE_BAR": "bare"})
    assert code == 0, log
    assert "at the bare bar: INVx1 32/22, NAND2x1 " in log
    assert f"; margin bar not met (INVx1 32/33); used: {have - 32} INVx1" in log

    # One short of the change itself: fails the bare bar
    (built_engine / "used_bare.txt").write_text("\n".join(inverters[:have - 21]) + "\n")
    code, log = inventory(built_engine, "engine_small.odb", used="used_bare.txt", level="engine",
                          more={"SPARE_CHANGE_BAR": "bare"})
    assert code != 0
    assert "hold 21 INVx1, under 22 at the bare bar" in log
