import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "liberty_shift"
ROUTER = re.search(r"^PNR :?= (.+)$", (ROOT / "tools" / "tools.mk").read_text(), re.M).group(1)


def check(views, work, sdc="tdc_shift.sdc", *extra):
    arguments = ["checks/liberty_arcs.py", "--mode", "shift", "--db", CASE / "tdc.def", "--sdc", CASE / sdc,
                 "--views", CASE / views, "--spef-dir", CASE, "--corners", "TT", "--router", ROUTER, "--work", work, *extra]
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_shift_models_pass_with_scan_en_to_both_clocks(tmp_path):
    status, output = check("good", tmp_path)
    assert status == 0, output
    for clock in ("core_clk", "cfg_clk"):
        for arc in ("setup rise", "setup fall", "hold rise", "hold fall"):
            assert re.search(rf"^scan_en +TT +{arc} +{clock} ", output, re.M), output
    assert "TT: 20 arcs" in output
    assert "PASS liberty_arcs" in output and "scan_en its arcs to core_clk and cfg_clk" in output


def test_perturbed_arc_to_the_second_clock_fails(tmp_path):
    status, output = check("perturbed", tmp_path)
    assert status == 1, output
    assert "miss: TT scan_en setup rise: model 29.3 ps, timer 9.3 ps, clock core_clk" in output
    assert "FAIL liberty_arcs: 1 misses" in output


def test_model_without_scan_en_arcs_fails(tmp_path):
    status, output = check("missing", tmp_path)
    assert status == 1, output
    assert "miss: TT scan_en: no setup rise arc to core_clk in the model, the timer has 9.3 ps" in output
    assert "miss: TT scan_en: no hold fall arc to cfg_clk in the model, the timer has -4.4 ps" in output
    assert "FAIL liberty_arcs: 8 misses" in output


# scan_en held by case analysis leaves it untimed, which passes unless its arcs are expected
@pytest.mark.parametrize("views, found", [("missing", "no arc in the model either"), ("good", "the model has 9.3 ps")])
def test_held_scan_en_fails_as_an_expected_arc(tmp_path, views, found):
    status, output = check(views, tmp_path, "tdc_shift_held.sdc")
    assert status == 1, output
    assert f"miss: TT scan_en setup rise: an expected arc to core_clk, no path in the timer, {found}" in output
    assert "FAIL liberty_arcs: 8 misses" in output


def test_expected_arc_to_an_unknown_clock_fails(tmp_path):
    status, output = check("good", tmp_path, "tdc_shift.sdc", "--expect", "scan_in=cfg_clk")
    assert status == 1, output
    assert "miss: TT scan_in setup rise: an expected arc to cfg_clk, no path in the timer, no arc in the model either" in output


def test_shift_mode_reads_the_shift_models_only(tmp_path):
    status, output = check("../handoff_liberty/good", tmp_path)
    assert status == 1, output
    assert re.search(r"FAIL liberty_arcs: no file \S+/handoff_liberty/good/tdc_shift_TT\.lib$", output, re.M), output
