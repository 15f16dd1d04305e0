"""eco/upper_layers.py on a small hand-written DEF and edited copies of it."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "eco", "upper_layers.py")
UPPER = ["M7", "V7", "M8", "V8", "M9"]

TRACKS = "".join(f"TRACKS X 0 DO 100 STEP 80 LAYER M{n} ;\nTRACKS Y 0 DO 100 STEP 80 LAYER M{n} ;\n"
                 for n in range(9, 0, -1))

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 8000 ) ;
""" + TRACKS + """VIAS 2 ;
    - via7_8_wide + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 82 82
      + ENCLOSURE 0 0 11 0 + ROWCOL 1 2 ;
    - VIA89_small + RECT M8 ( -40 -20 ) ( 40 20 ) + RECT M9 ( -40 -20 ) ( 40 20 ) + RECT V8 ( -20 -20 ) ( 20 20 ) ;
END VIAS
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 960 + SHAPE STRIPE ( 0 2000 ) ( 8000 2000 )
      NEW M9 1600 + SHAPE STRIPE ( 3000 0 ) ( 3000 8000 )
      NEW M8 0 + SHAPE STRIPE ( 3000 2000 ) VIA89_small
      NEW M7 0 + SHAPE STRIPE ( 3000 6000 ) via7_8_wide
      + RECT M8 ( 100 100 ) ( 900 300 )
      + POLYGON M9 ( 6000 6000 ) ( 7000 6000 ) ( * 7000 ) ( 6000 * )
      + VIA via7_8_wide ( 4000 4000 ) ( 4000 5000 ) ;
END SPECIALNETS
NETS 3 ;
    - n_long ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) RECT ( 5 -9 23 9 )
      NEW M5 ( 1000 1000 ) ( * 4000 )
      NEW M6 ( 1000 4000 ) VIA67 ( 5000 * )
      NEW M7 ( 5000 4000 ) ( * 5000 )
      NEW M7 ( 5000 5000 ) VIA78
      NEW M8 ( 5000 5000 ) ( 5200 * 10 ) ;
    - n_clock ( u_b Y ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M7 TAPER ( 2000 2000 ) RECT ( -16 0 16 40 )
      NEW M7 ( 2000 2000 ) ( 2000 3000 ) VIRTUAL ( 2400 3000 ) ( * 3500 )
      NEW M7 ( 2400 3500 ) MASK 1 via7_8_wide ;
    - n_low ( u_a A ) + USE SIGNAL
      + ROUTED M3 ( 1500 1500 ) ( * 1800 )
      NEW M4 ( 1500 1800 ) ( 1900 * ) ;
END NETS
END DESIGN
"""


def run(tmp_path, changed=DEF, start=DEF, layers=UPPER):
    (tmp_path / "start.def").write_text(start)
    (tmp_path / "changed.def").write_text(changed)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start.def"), str(tmp_path / "changed.def"),
                             "--layers", *layers], capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result


def edit(old, new, text=DEF):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def test_identical_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    assert "upper_layers: 4 nets compared on M7 V7 M8 V8 M9" in result.stdout
    assert "upper_layers: PASS" in result.stdout
    # M7: n_long's two wires (one after VIA67) and two vias, n_clock's two wires, rect and via, and
    # three vias of VDD
    counts = {line.split()[0]: line.split()[1:] for line in result.stdout.splitlines() if line.startswith("  M")}
    assert counts["M7"] == ["11", "11"]
    assert counts["M9"] == ["3", "3"]


def test_moved_m7_wire_fails(tmp_path):
    result = run(tmp_path, edit("NEW M7 ( 5000 4000 ) ( * 5000 )", "NEW M7 ( 5080 4000 ) ( * 5000 )"))
    assert result.returncode == 1
    assert "  n_long: M7 1 removed, 1 added" in result.stdout
    assert "upper_layers: FAIL, 1 of 4 nets differ" in result.stdout


def test_added_m7_wire_fails(tmp_path):
    result = run(tmp_path, edit("NEW M4 ( 1500 1800 ) ( 1900 * ) ;",
                                "NEW M4 ( 1500 1800 ) ( 1900 * )\n      NEW M7 ( 1900 1800 ) ( * 2600 ) ;"))
    assert result.returncode == 1
    assert "  n_low: M7 0 removed, 1 added" in result.stdout
    assert "added M7 wire ( 1900 1800 ) ( 1900 2600 ) width default" in result.stdout


def test_moved_v7_via_fails(tmp_path):
    result = run(tmp_path, edit("NEW M7 ( 5000 5000 ) VIA78", "NEW M7 ( 5000 5080 ) VIA78"), layers=["V7"])
    assert result.returncode == 1
    assert "  n_long: V7 1 removed, 1 added" in result.stdout
    assert "removed via VIA78 at ( 5000 5000 )" in result.stdout


def test_wire_after_a_via_is_on_its_other_layer(tmp_path):
    result = run(tmp_path, edit("VIA67 ( 5000 * )", "VIA67 ( 5100 * )"), layers=["M7"])
    assert result.returncode == 1
    assert "removed M7 wire ( 1000 4000 ) ( 5000 4000 ) width default" in result.stdout


def test_virtual_and_rule_are_read(tmp_path):
    result = run(tmp_path, edit("VIRTUAL ( 2400 3000 ) ( * 3500 )", "( 2400 3000 ) ( * 3500 )"), layers=["M7"])
    assert result.returncode == 1
    assert "added M7 wire ( 2000 3000 ) ( 2400 3000 ) width CTS_NDR_0" in result.stdout


def test_m5_change_passes_on_upper_layers(tmp_path):
    result = run(tmp_path, edit("NEW M5 ( 1000 1000 ) ( * 4000 )", "NEW M5 ( 1100 1000 ) ( * 4000 )"),
                 layers=["M7", "V7"])
    assert result.returncode == 0
    assert "upper_layers: PASS" in result.stdout

    # The same change is seen on M5
    result = run(tmp_path, edit("NEW M5 ( 1000 1000 ) ( * 4000 )", "NEW M5 ( 1100 1000 ) ( * 4000 )"),
                 layers=["M5"])
    assert result.returncode == 1


def test_special_m8_change_fails(tmp_path):
    result = run(tmp_path, edit("+ ROUTED M8 960 + SHAPE STRIPE ( 0 2000 ) ( 8000 2000 )",
                                "+ ROUTED M8 800 + SHAPE STRIPE ( 0 2000 ) ( 8000 2000 )"))
    assert result.returncode == 1
    assert "  VDD: M8 1 removed, 1 added" in result.stdout
    assert "removed M8 wire ( 0 2000 ) ( 8000 2000 ) width 960" in result.stdout


def test_special_polygon_and_via_changes_fail(tmp_path):
    result = run(tmp_path, edit("( * 7000 ) ( 6000 * )", "( * 7100 ) ( 6000 * )"), layers=["M9"])
    assert result.returncode == 1
    assert "  VDD: M9 1 removed, 1 added" in result.stdout
    result = run(tmp_path, edit("( 4000 4000 ) ( 4000 5000 ) ;", "( 4000 4000 ) ;"), layers=["V7"])
    assert result.returncode == 1
    assert "removed via via7_8_wide at ( 4000 5000 )" in result.stdout


def test_truncated_file_fails(tmp_path):
    result = run(tmp_path, DEF[:DEF.index("    - n_low")])
    assert result.returncode == 2
    assert "upper_layers: FAIL" in result.stdout and "cut short" in result.stdout


def test_truncated_statement_fails(tmp_path):
    cut = DEF.index("NEW M4 ( 1500 1800 )")
    result = run(tmp_path, DEF[:cut] + "NEW M4 ( 1500 1800 ;\nEND NETS\nEND DESIGN\n")
    assert result.returncode == 2
    assert "n_low" in result.stdout


def test_unknown_layer_fails(tmp_path):
    result = run(tmp_path, layers=["M7", "M10"])
    assert result.returncode == 2
    assert "upper_layers: FAIL, layer M10 appears in neither file" in result.stdout


def test_missing_section_fails(tmp_path):
    start = DEF.index("SPECIALNETS 1 ;")
    end = DEF.index("NETS 3 ;")
    result = run(tmp_path, DEF[:start] + DEF[end:])
    assert result.returncode == 2
    assert "no SPECIALNETS section" in result.stdout


def test_unread_statement_fails(tmp_path):
    result = run(tmp_path, edit("- n_low ( u_a A ) + USE SIGNAL", "- n_low ( u_a A ) + USE SIGNAL + VPIN p ( 0 0 ) ( 9 9 )"))
    assert result.returncode == 2
    assert "+ VPIN is not read" in result.stdout


def test_net_count_mismatch_fails(tmp_path):
    result = run(tmp_path, edit("NETS 3 ;", "NETS 4 ;"))
    assert result.returncode == 2
    assert "NETS announces 4 nets but holds 3" in result.stdout
