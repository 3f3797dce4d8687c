"""The antenna report and the deck it reads, on made-up marker databases and decks."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
REPORT = HERE / "antenna_report.py"
DECK = HERE / "strict_deck.sh"
sys.path.insert(0, str(HERE))
import antenna_report  # noqa: E402


def database(categories, items=""):
    listed = "".join(
        f"<category><name>'{name}'</name><description>rule</description><categories/></category>"
        for name in categories)
    return ("<?xml version=\"1.0\" encoding=\"utf-8\"?><report-database><description>DRC</description>"
            f"<categories>{listed}</categories><cells><cell><name>manus_ra</name></cell></cells>"
            f"<items>{items}</items></report-database>")


def item(category, values):
    body = "".join(f"<value>{value}</value>" for value in values)
    return (f"<item><category>'{category}'</category><cell>manus_ra</cell><visited>false</visited>"
            f"<multiplicity>1</multiplicity><values>{body}</values></item>")


def run(tmp_path, text, cells=None):
    path = tmp_path / "antenna.lyrdb"
    path.write_text(text)
    command = [sys.executable, str(REPORT), str(path)]
    if cells is not None:
        boxes = tmp_path / "instances.txt"
        boxes.write_text(cells)
        command += ["--cells", str(boxes)]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_database_passes(tmp_path):
    result = run(tmp_path, database(antenna_report.REQUIRED))
    assert result.returncode == 0, result.stdout
    assert "ok antenna report" in result.stdout


def test_marker_fails_and_names_the_instance(tmp_path):
    marker = item("Ant.b_Metal3", ["polygon: (100,10;100.2,10;100.2,10.5;100,10.5)", "[#m4_ratio] float: 0",
                                   "[#sum_m1_m3] float: 247.3"])
    cells = "u_sram.u_macro 0 0 400 150\nu_buf 99 9 102 12\n"
    result = run(tmp_path, database(antenna_report.REQUIRED, marker), cells)
    assert result.returncode == 1
    assert "marker Ant.b_Metal3 in u_buf" in result.stdout
    assert "ratio 247.3" in result.stdout


def test_missing_category_fails(tmp_path):
    result = run(tmp_path, database([name for name in antenna_report.REQUIRED if name != "Ant.b_Metal3"]))
    assert result.returncode == 1
    assert "missing: Ant.b_Metal3" in result.stdout


def test_unread_value_fails(tmp_path):
    marker = item("Ant.b_Metal2", ["blob: 1"])
    result = run(tmp_path, database(antenna_report.REQUIRED, marker))
    assert result.returncode == 1
    assert "unread value kind" in result.stdout


def test_marker_without_its_ratio_fails(tmp_path):
    marker = item("Ant.b_Metal3", ["polygon: (1,1;2,1;2,2;1,2)", "[#sum_m1_m2] float: 210"])
    result = run(tmp_path, database(antenna_report.REQUIRED, marker))
    assert result.returncode == 1
    assert "without its ratio sum_m1_m3" in result.stdout


def test_marker_without_shape_fails(tmp_path):
    marker = item("Ant.b_Metal2", ["[#sum_m1_m2] float: 210"])
    result = run(tmp_path, database(antenna_report.REQUIRED, marker))
    assert result.returncode == 1
    assert "without a shape" in result.stdout


def test_missing_database_fails(tmp_path):
    result = subprocess.run([sys.executable, str(REPORT), str(tmp_path / "none.lyrdb")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_unread_cell_line_fails(tmp_path):
    result = run(tmp_path, database(antenna_report.REQUIRED), "u_buf 1 2 3\n")
    assert result.returncode == 1


KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"


def test_strict_deck_changes_three_lines_of_the_kit_deck():
    if not (KIT_DECKS / "antenna.drc").is_file():
        pytest.fail(f"no kit antenna deck in {KIT_DECKS}")
    result = subprocess.run([str(DECK), str(KIT_DECKS)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    original = (KIT_DECKS / "antenna.drc").read_text().splitlines()
    strict = result.stdout.splitlines()
    assert len(strict) == len(original)
    changed = [(a, b) for a, b in zip(original, strict) if a != b]
    assert len(changed) == 4
    assert "put('has_diode', 0)" in result.stdout
    assert "area(d) > 0.16 ? 0 : area(#{var}) / area" in result.stdout
    assert '{ "d" => diode, var => eval(layer.to_s) }' in result.stdout


def test_strict_deck_fails_on_a_changed_kit_deck(tmp_path):
    text = (KIT_DECKS / "antenna.drc").read_text().replace("area(d) > 0.16 ? 1 : 0", "area(d) > 0.2 ? 1 : 0")
    (tmp_path / "antenna.drc").write_text(text)
    result = subprocess.run([str(DECK), str(tmp_path)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "found 0 times" in result.stderr
