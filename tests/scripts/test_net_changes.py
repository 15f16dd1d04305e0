"""eco/net_changes.py: nets whose routing differs between two DEF files."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "eco", "net_changes.py")

START_NETS = [
    "- a ( u1 Y ) ( u2 A ) + ROUTED M2 ( 10 10 ) ( 20 10 ) ;",
    "- b ( u2 Y ) ( u3 A ) + ROUTED M2 ( 30 10 ) ( 40 10 ) ;",
    "- c ( u3 Y ) ( u4 A ) + ROUTED M3 ( 50 10 ) ( 50 20 ) ;",
]


def write_def(path, nets, count=None):
    count = len(nets) if count is None else count
    text = "VERSION 5.8 ;\nDESIGN top ;\nNETS %d ;\n%s\nEND NETS\nEND DESIGN\n" % (count, "\n".join(nets))
    path.write_text(text)
    return str(path)


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *map(str, args)], capture_output=True, text=True)


def test_counts_changed_new_and_unopened(tmp_path):
    final = list(START_NETS)
    final[1] = "- b ( u2 Y ) ( u3 A ) ( e1 A ) + ROUTED M2 ( 30 10 ) ( 45 10 ) ;"
    final[2] = "- c ( u3 Y ) ( u4 A ) + ROUTED M3 ( 52 10 ) ( 52 20 ) ;"
    final.append("- e ( e1 Y ) ( u5 A ) + ROUTED M2 ( 60 10 ) ( 70 10 ) ;")
    opened = tmp_path / "opened.txt"
    opened.write_text("b, e\n")
    result = run(write_def(tmp_path / "start.def", START_NETS), write_def(tmp_path / "final.def", final), opened)
    assert result.returncode == 0, result.stderr
    assert "changed: 2, new: 1, gone: 0, differing in all: 3" in result.stdout
    assert "changed but not opened: 1 c" in result.stdout
    assert "opened but unchanged: 0" in result.stdout


def test_same_routing_is_no_change(tmp_path):
    start = write_def(tmp_path / "start.def", START_NETS)
    result = run(start, start)
    assert result.returncode == 0, result.stderr
    assert "differing in all: 0" in result.stdout


def test_missing_nets_section_fails(tmp_path):
    start = write_def(tmp_path / "start.def", START_NETS)
    cut = tmp_path / "cut.def"
    cut.write_text("VERSION 5.8 ;\nDESIGN top ;\n")
    result = run(start, cut)
    assert result.returncode != 0
    assert "no NETS section" in result.stderr


def test_short_nets_section_fails(tmp_path):
    start = write_def(tmp_path / "start.def", START_NETS)
    short = write_def(tmp_path / "short.def", START_NETS[:2], count=3)
    result = run(start, short)
    assert result.returncode != 0
    assert "declares 3 nets and holds 2" in result.stderr


def test_empty_opened_list_fails(tmp_path):
    start = write_def(tmp_path / "start.def", START_NETS)
    opened = tmp_path / "opened.txt"
    opened.write_text("\n")
    result = run(start, start, opened)
    assert result.returncode != 0
