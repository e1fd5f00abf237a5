import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "liberty_full_adder"
ROUTER = re.search(r"^PNR :?= (.+)$", (ROOT / "tools" / "tools.mk").read_text(), re.M).group(1)
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def offsets(model, timer, out):
    result = subprocess.run([sys.executable, "flow/liberty_offsets.py", "--model", str(model), "--timer", str(timer),
                             "--out", str(out)], cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def first_value(text, pin, check, edge):
    block = text[text.index(f'pin("{pin}")'):]
    timing = block[block.index(f"timing_type : {check}_rising"):]
    table = timing[timing.index(f"{edge}_constraint"):]
    return float(re.search(r'values\("\s*(-?[\d.]+)', table).group(1))


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    work = tmp_path_factory.mktemp("full_adder")
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, MODEL_LIB=str(work / "model.lib"),
                       TIMER_TABLE=str(work / "timer.tsv"), LIBERTY_TIMER=str(ROOT / "flow" / "liberty_timer.tcl"))
    result = subprocess.run([*ROUTER.split(), "-exit", str(CASE / "offsets.tcl")], cwd=work, env=environment,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return work


def test_the_carry_input_hold_is_raised_to_the_timer(written, tmp_path):
    status, output = offsets(written / "model.lib", written / "timer.tsv", tmp_path / "raised.lib")
    assert status == 0, output
    timer = {tuple(line.split("\t")[:4]): float(line.split("\t")[4])
             for line in (written / "timer.tsv").read_text().splitlines() if not line.startswith("#")}
    assert len(timer) == 12, timer
    # the writer's hold at the carry input is easier than the timer's, through the adder's CON-to-SN arc
    match = re.search(r"ci hold fall to clk: model (-[\d.]+) ps, timer (-[\d.]+) ps \(at u_flop/D\), raised by ([\d.]+) ps",
                      output)
    assert match, output
    assert float(match.group(3)) > 2.0
    assert "1 arcs raised" in output
    before = (written / "model.lib").read_text()
    after = (tmp_path / "raised.lib").read_text()
    assert first_value(after, "ci", "hold", "fall") == pytest.approx(timer[("ci", "fall", "hold", "clk")], abs=0.01)
    assert first_value(before, "ci", "hold", "fall") < timer[("ci", "fall", "hold", "clk")] - 2.0
    # every other arc stays as written, the harder setup arcs too
    for pin, check, edge in [("a", "hold", "fall"), ("ci", "setup", "rise"), ("b", "hold", "rise")]:
        assert first_value(after, pin, check, edge) == first_value(before, pin, check, edge)
    assert "/* Arcs raised to the block's timer" in after.split("library (", 1)[0]


def test_a_port_that_the_model_lacks_fails(written, tmp_path):
    table = tmp_path / "timer.tsv"
    table.write_text((written / "timer.tsv").read_text() + "d\trise\thold\tclk\t5.000\tu_flop/D\n")
    status, output = offsets(written / "model.lib", table, tmp_path / "raised.lib")
    assert status == 1, output
    assert "the timer has d, the model has no such pin" in output
    assert not (tmp_path / "raised.lib").exists()


def test_an_unread_timer_line_fails(written, tmp_path):
    table = tmp_path / "timer.tsv"
    table.write_text("ci rise hold clk -20.0\n")
    status, output = offsets(written / "model.lib", table, tmp_path / "raised.lib")
    assert status == 1, output
    assert "unread line" in output


def test_an_arc_that_the_model_lacks_fails(written, tmp_path):
    table = tmp_path / "timer.tsv"
    table.write_text("ci\trise\thold\tclk2\t-20.000\tu_flop/D\n")
    status, output = offsets(written / "model.lib", table, tmp_path / "raised.lib")
    assert status == 1, output
    assert "no hold rise arc of ci to clk2 in the model" in output
