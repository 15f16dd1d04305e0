"""scripts/abutment_timing.tcl on a small hand-made view: a pair that meets timing passes, and a
slow or a fast view, a clock skew beyond the margin, a pin order without a partner and a TOP that
names no cell of the view fail."""

import os
import shutil
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "abutment_timing.tcl")
STA = shutil.which("sta")


def scalar(value):
    return '(scalar) { values ("%s"); }' % value


def output_pin(kind, name, delay):
    arc = ("timing () { related_pin : \"core_clk\"; timing_type : rising_edge; cell_rise %s "
           "cell_fall %s rise_transition %s fall_transition %s }"
           % (scalar(delay), scalar(delay), scalar(10), scalar(10)))
    bus = " bus_type : bus2;" if kind == "bus" else ""
    return "%s (%s) {%s direction : output; %s }" % (kind, name, bus, arc)


def input_pin(kind, name, setup, hold):
    arcs = "".join(
        "timing () { related_pin : \"core_clk\"; timing_type : %s; rise_constraint %s "
        "fall_constraint %s }" % (kind_, scalar(value), scalar(value))
        for kind_, value in (("setup_rising", setup), ("hold_rising", hold)))
    bus = " bus_type : bus2;" if kind == "bus" else ""
    return "%s (%s) {%s direction : input; capacitance : 1; %s }" % (kind, name, bus, arcs)


def liberty(delay=400, setup=100, hold=50, cell="gemm_engine"):
    pins = [
        "pin (core_clk) { direction : input; clock : true; capacitance : 1; }",
        output_pin("pin", "east_act_valid", delay),
        output_pin("pin", "east_act_last", delay),
        output_pin("bus", "east_act_data", delay),
        input_pin("pin", "east_act_ready", setup, hold),
        input_pin("pin", "west_act_valid", setup, hold),
        input_pin("pin", "west_act_last", setup, hold),
        input_pin("bus", "west_act_data", setup, hold),
        output_pin("pin", "west_act_ready", delay),
    ]
    return """library (gemm_engine_small) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.7;
  type (bus2) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; downto : true; }
  cell (%s) {
    %s
  }
}
""" % (cell, "\n    ".join(pins))


PINS = [
    ("east_act_valid", "output", "east"),
    ("east_act_data[0]", "output", "east"),
    ("east_act_data[1]", "output", "east"),
    ("east_act_last", "output", "east"),
    ("east_act_ready", "input", "east"),
    ("west_act_valid", "input", "west"),
    ("west_act_data[0]", "input", "west"),
    ("west_act_data[1]", "input", "west"),
    ("west_act_last", "input", "west"),
    ("west_act_ready", "output", "west"),
    ("core_clk", "input", "north"),
]


def pin_order(leave_out=()):
    lines = ["# gemm_engine version test", "pin dir edge layer offset_um width_um"]
    for offset, (name, direction, edge) in enumerate(PINS):
        if name not in leave_out:
            lines.append("%s %s %s M6 %.3f 0.032" % (name, direction, edge, 10.0 + offset))
    return "\n".join(lines) + "\n"


def run(tmp_path, lib_text, pins_text, skew=0, period=1250, top=None):
    lib = tmp_path / "view.lib"
    lib.write_text(lib_text)
    pins = tmp_path / "view.pins"
    pins.write_text(pins_text)
    env = dict(os.environ, LIB=str(lib), PINS=str(pins), CORE_PERIOD_FUNC=str(period),
               CORNER="slow", RESULTS=str(tmp_path / "pair"), SKEW_PS=str(skew))
    env.pop("TOP", None)
    if top:
        env["TOP"] = top
    done = subprocess.run([STA, "-no_init", "-exit", SCRIPT], env=env, capture_output=True,
                          text=True, timeout=120)
    return done.returncode, done.stdout + done.stderr


def test_timer_is_there():
    assert STA is not None, "the timer (sta) is not on the path"


def test_pair_that_meets_timing_passes(tmp_path):
    code, out = run(tmp_path, liberty(), pin_order())
    assert code == 0, out
    assert "abutment: PASS" in out
    # a to b setup: 1250 - 38 - 100 - 400 * 1.05 = 692; hold: 400 * 0.95 - 50 - 8 = 322
    assert "a to b setup +692.0, hold +322.0" in out
    assert "4 of 4 pins timed" in out and "1 of 1 pins timed" in out


def test_slow_view_fails_setup(tmp_path):
    code, out = run(tmp_path, liberty(delay=1200), pin_order())
    assert code != 0
    assert "abutment: FAIL" in out


def test_fast_view_fails_hold(tmp_path):
    code, out = run(tmp_path, liberty(hold=500), pin_order())
    assert code != 0
    assert "abutment: FAIL" in out


def test_skew_beyond_margin_fails(tmp_path):
    code, out = run(tmp_path, liberty(), pin_order(), skew=400)
    assert code != 0
    assert "abutment: FAIL" in out


def test_pin_without_partner_fails(tmp_path):
    code, out = run(tmp_path, liberty(), pin_order(leave_out=("west_act_last",)))
    assert code != 0
    assert "abutment: PASS" not in out


def test_untimed_pin_fails(tmp_path):
    # A view whose west_act_last has no setup or hold arc leaves that pin untimed.
    text = liberty().replace(input_pin("pin", "west_act_last", 100, 50),
                             "pin (west_act_last) { direction : input; capacitance : 1; }")
    code, out = run(tmp_path, text, pin_order())
    assert code != 0
    assert "untimed" in out


def test_view_of_another_name_passes(tmp_path):
    code, out = run(tmp_path, liberty(cell="engine_c9"), pin_order())
    assert code == 0, out
    assert "a to b setup +692.0, hold +322.0" in out
    assert (tmp_path / "pair" / "engine_c9_pair.v").exists()


def test_named_cell_passes(tmp_path):
    code, out = run(tmp_path, liberty(cell="engine_c9"), pin_order(), top="engine_c9")
    assert code == 0, out
    assert "abutment: PASS" in out


def test_cell_missing_from_the_view_fails(tmp_path):
    code, out = run(tmp_path, liberty(cell="engine_c9"), pin_order(), top="gemm_engine")
    assert code != 0
    assert "abutment: PASS" not in out
    assert "the view holds no cell gemm_engine, only engine_c9" in out
