import os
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


# a level whose GDS gives its own cells a prefix
def test_handoff_views_leaves_out_prefixed_vias_only_with_the_prefix(tmp_path):
    import klayout.db as db

    layout = db.Layout()
    top = layout.create_cell("tdc")
    for name, count in {"BUFx4_ASAP7_75t_R": 1, "BUFx2_ASAP7_75t_R": 2, "DFFHQNx1_ASAP7_75t_R": 2, "INVx2_ASAP7_75t_R": 1,
                        "tdc_q128_VIA_VIA12": 4}.items():
        cell = layout.create_cell(name)
        for index in range(count):
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(index * 1000, 0)))
    gds = tmp_path / "prefixed.gds"
    layout.write(str(gds))
    case = CASES / "handoff_views"
    common = ["checks/handoff_views.py", "--netlist", case / "tdc.v", "--gds", gds, "--lef", case / "tdc.lef",
              "--liberty", CASES / "handoff_liberty" / "good" / "tdc_TT.lib", "--spef", CASES / "handoff_liberty" / "tdc_TT.spef",
              "--router", ROUTER]

    status, output = run(*common, "--work", tmp_path / "plain")
    assert status == 1, output
    assert "miss: gds: 4 instances of tdc_q128_VIA_VIA12, the netlist has 0" in output

    status, output = run(*common, "--cell-prefix", "tdc_q128_", "--work", tmp_path / "prefixed")
    assert status == 0, output
    assert "left out 4 vias" in output


# every layer closed but for the pins and a channel along each reserved track
@pytest.mark.parametrize("lef, miss", [
    ("handoff_lef_closed.lef", None),
    ("handoff_lef_open.lef", "M7 open at x 0.8320 to 0.9920, y 0.4000 to 0.6000"),
    ("handoff_lef_wide_rule.lef", "M7 beside track 4: OBS RECT 0.32 0.0 0.48 1.0 (line 75) is 0.032 um away, "
                                  "the rules ask 0.072 um at width 0.160 um"),
    ("handoff_lef_drawn.lef", "M7 open at x 0.0640 to 0.2240, y 0.0000 to 1.0000"),
    ("handoff_lef_layers.lef", "M5 open at x 0.9520 to 1.0880, y 0.0000 to 1.0000"),
    ("handoff_lef_pin_covered.lef", "M4 OBS RECT 0.0 0.0 1.832 1.0 (line 60) covers pin cfg_in (line 17)"),
    ("handoff_lef_pin_rule.lef", "M5 beside pin cpl_valid (line 33): OBS RECT 0.6 0.0 0.672 0.784 (line 67) is 0.024 um "
                                 "away, the rules ask 0.072 um at width 0.072 um"),
])
def test_lef_reserved_tracks_closed(lef, miss):
    status, output = run("checks/lef_reserved_tracks.py", "--lef", CASES / lef, "--closed")
    if miss is None:
        assert status == 0, output
        assert "M1 to M9 are closed over the block but for the pins and a channel of 0.096 um along each" in output
    else:
        assert status == 1, output
        assert miss in output
        assert "FAIL lef_reserved_tracks: not closed:" in output


def test_lef_reserved_tracks_closed_refuses_an_abstract_without_supply_pins(tmp_path):
    lef = tmp_path / "tdc.lef"
    lef.write_text((CASES / "handoff_lef_closed.lef").read_text().replace("USE POWER", "USE SIGNAL"))
    status, output = run("checks/lef_reserved_tracks.py", "--lef", lef, "--closed")
    assert status == 1, output
    assert "FAIL lef_reserved_tracks: no supply pin" in output


@pytest.mark.parametrize("lef, misses", [
    ("handoff_lef_closed.lef", None),
    ("handoff_lef_drawn.lef", ["off_track: net off_track_1 crosses the block with no violation, on M7 (M7 at x 0.080 um)",
                               "FAIL abstract_route: 6 misses"]),
    ("handoff_lef_layers.lef", ["off_track: net off_track_2 crosses the block with no violation, on M5 (M5 at x 1.020 um)"]),
    ("handoff_lef_pin_rule.lef", ["pins: Metal Spacing on M5 (cpl_valid)", "pins: Metal Spacing on M5 (sreq_valid)"]),
])
def test_abstract_route(tmp_path, lef, misses):
    status, output = run("checks/abstract_route.py", "--lef", CASES / lef, "--work", tmp_path, "--router", ROUTER,
                         "--reserved-nets", 4, "--off-track-groups", 2, "--threads", 2)
    if misses is None:
        assert status == 0, output
        assert "reserved: 4 nets, 4 routed, 4 across the block, 0 violations (none), metal over the block on M7 (4)" in output
        assert "off_track: 6 of 6 nets held off the block" in output
        assert "pins: 4 of 4 signal pins reached from outside on their own layer with no violation" in output
        assert "PASS abstract_route: on M1 to M9" in output
    else:
        assert status == 1, output
        for miss in misses:
            assert miss in output


def test_abstract_route_refuses_a_cut_report(tmp_path):
    sys.path.insert(0, str(ROOT / "checks"))
    import abstract_route

    report = tmp_path / "reserved.txt"
    report.write_text("DBU 1000\nBLOCK 0 500 2048 1500\nNET reserved_4 routed\nSHAPE reserved_4 M7 256 0 288 2000\n")
    with pytest.raises(SystemExit) as stop:
        abstract_route.read_route(report)
    assert "FAIL abstract_route: route report" in str(stop.value) and "is incomplete" in str(stop.value)


def write_views(tmp_path, case):
    database = tmp_path / "case.odb"
    script = tmp_path / "db.tcl"
    script.write_text("read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef\n"
                      "read_def $::env(CASE_DEF)\nwrite_db $::env(CASE_DB)\n")
    environment = dict(os.environ, CASE_DEF=str(CASES / case), CASE_DB=str(database))
    subprocess.run([*ROUTER.split(), "-exit", str(script)], env=environment, check=True, capture_output=True, timeout=120)
    environment.update(VIEWS_DB=str(database), VIEWS_LEF=str(tmp_path / "tdc.lef"), THREADS="1")
    result = subprocess.run([*ROUTER.split(), "-exit", "tools/write_views.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr, tmp_path / "tdc.lef"


def test_views_writer_closes_every_layer(tmp_path):
    status, output, lef = write_views(tmp_path, "handoff_lef_block.def")
    assert status == 0, output
    assert "views: M4 5 obstructions over 98.48% of the die, 2 openings" in output
    assert "views: M9 4 obstructions over 62.19% of the die, 1 openings" in output
    written = [line for line in lef.read_text().splitlines() if not line.startswith("#")]
    assert written == (CASES / "handoff_lef_closed.lef").read_text().splitlines()


def test_views_writer_refuses_block_metal_in_a_channel(tmp_path):
    status, output, lef = write_views(tmp_path, "handoff_lef_channel_wire.def")
    assert status != 0, output
    assert "views: 2 M7 shapes of the block, 1 inside a channel" in output
    assert "views: M7 shape 0.296 0.184 0.328 0.816 um inside the channel of track 4" in output
    assert "views: block M7 metal lies in the reserved channels" in output
    assert not lef.exists()


def test_views_writer_refuses_wide_metal_at_the_outline(tmp_path):
    status, output, lef = write_views(tmp_path, "handoff_lef_outline_wire.def")
    assert status != 0, output
    assert "views: M4 shape 0.04 0.676 0.6 0.724 um is 0.04 um inside the outline" in output
    assert "views: wide block metal lies too close to the outline for obstructions of minimum rule width" in output
    assert not lef.exists()
