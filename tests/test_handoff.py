import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ROUTER = re.search(r"^PNR :?= (.+)$", (ROOT / "tools" / "tools.mk").read_text(), re.M).group(1)


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


# lef abstract
def test_lef_reserved_tracks_finds_an_obstruction_on_a_track():
    case = CASES / "handoff_lef"
    status, output = run("checks/lef_reserved_tracks.py", "--lef", case / "obs_on_track.lef")
    assert status == 1, output
    assert "on track 16 at x 1.040" in output
    assert "FAIL lef_reserved_tracks: 1 M7 shapes on reserved tracks" in output

    status, output = run("checks/lef_reserved_tracks.py", "--lef", case / "good.lef")
    assert status == 0, output
    assert "PASS lef_reserved_tracks: all 47 reserved M7 tracks are free" in output


def test_lef_reserved_tracks_refuses_a_file_without_a_macro():
    status, output = run("checks/lef_reserved_tracks.py", "--lef", CASES / "handoff_lef" / "tdc.def")
    assert status == 1, output
    assert "FAIL lef_reserved_tracks: no macro with a SIZE" in output


def test_lef_abstract_finds_a_misplaced_pin_and_missing_supply():
    case = CASES / "handoff_lef"
    common = ["--def", case / "tdc.def", "--pins", case / "pins.tcl", "--netlist", case / "tdc.v"]
    status, output = run("checks/lef_abstract.py", "--lef", case / "misplaced.lef", *common)
    assert status == 1, output
    assert "pin sreq_valid is on the north edge, not the south edge" in output
    assert "VDD strap at x 2.504 is 0.400 um wide" in output
    assert "no GROUND pin VSS" in output

    status, output = run("checks/lef_abstract.py", "--lef", case / "good.lef", *common)
    assert status == 0, output
    assert "PASS lef_abstract: outline is the die, 6 signal pins" in output


# liberty against the timer
def test_liberty_arcs_finds_a_missing_and_a_wrong_arc(tmp_path):
    case = CASES / "handoff_liberty"
    common = ["--db", case / "tdc.def", "--sdc", case / "tdc.sdc", "--spef-dir", case, "--corners", "TT",
              "--router", ROUTER, "--work", tmp_path]
    status, output = run("checks/liberty_arcs.py", "--views", case / "bad", *common)
    assert status == 1, output
    assert "TT cpl_ready: no max rise arc to core_clk in the model" in output
    assert "TT cpl_valid hold rise: model 55.8 ps, timer 5.8 ps" in output

    status, output = run("checks/liberty_arcs.py", "--views", case / "good", *common)
    assert status == 0, output
    assert re.search(r"^cpl_valid +TT +setup rise .*$", output, re.M)
    assert "PASS liberty_arcs" in output


def test_liberty_arcs_refuses_a_cut_model(tmp_path):
    case = CASES / "handoff_liberty"
    views = tmp_path / "views"
    views.mkdir()
    text = (case / "good" / "tdc_TT.lib").read_text()
    (views / "tdc_TT.lib").write_text(text[:len(text) // 2])
    status, output = run("checks/liberty_arcs.py", "--views", views, "--db", case / "tdc.def", "--sdc", case / "tdc.sdc",
                         "--spef-dir", case, "--corners", "TT", "--router", ROUTER, "--work", tmp_path / "work")
    assert status == 1, output
    assert "FAIL liberty_arcs: tdc_TT.lib is not read" in output


# netlist, gds and spef
@pytest.fixture
def small_gds(tmp_path):
    import klayout.db as db

    layout = db.Layout()
    top = layout.create_cell("tdc")
    placed = {"BUFx4_ASAP7_75t_R": 1, "BUFx2_ASAP7_75t_R": 2, "DFFHQNx1_ASAP7_75t_R": 2, "INVx2_ASAP7_75t_R": 1,
              "TAPCELL_ASAP7_75t_R": 2, "FILLER_ASAP7_75t_R": 3, "DECAPx1_ASAP7_75t_R": 1, "VIA_VIA12": 4}
    for name, count in placed.items():
        cell = layout.create_cell(name)
        for index in range(count):
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(index * 1000, 0)))
    path = tmp_path / "tdc.gds"
    layout.write(str(path))
    return path


@pytest.mark.parametrize("netlist, lef, spef, miss", [
    ("tdc.v", "tdc.lef", "../handoff_liberty/tdc_TT.spef", None),
    ("extra_cell.v", "tdc.lef", "../handoff_liberty/tdc_TT.spef", "gds: 2 instances of BUFx2_ASAP7_75t_R, the netlist has 3"),
    ("tdc.v", "missing_pin.lef", "../handoff_liberty/tdc_TT.spef", "abstract: port cpl_ready is not a connected pin of the LEF macro"),
    ("tdc.v", "tdc.lef", "missing_net.spef", "missing_net.spef: no parasitics for net valid_q"),
])
def test_handoff_views(tmp_path, small_gds, netlist, lef, spef, miss):
    case = CASES / "handoff_views"
    status, output = run("checks/handoff_views.py", "--netlist", case / netlist, "--gds", small_gds, "--lef", case / lef,
                         "--liberty", CASES / "handoff_liberty" / "good" / "tdc_TT.lib", "--spef", case / spef,
                         "--router", ROUTER, "--work", tmp_path / "work")
    if miss is None:
        assert status == 0, output
        assert "gds: 6 cell instances match the netlist master by master" in output
        assert "PASS handoff_views" in output
    else:
        assert status == 1, output
        assert f"miss: {miss}" in output
