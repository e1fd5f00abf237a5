import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "breakdown"
NETLIST = CASES / "tdc.v"


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def power(table, *extra):
    return run("flow/power_breakdown.py", "--power", table, "--netlist", NETLIST, "--clock", "core_clk", *extra)


def rows(output, title):
    block = output.split(f"\n{title} ", 1)[1].split("\n\n", 1)[0]
    return {line[:36].strip(): line[36:].split() for line in block.splitlines()[1:]}


def test_power_breakdown_groups_the_cells():
    status, output = power(CASES / "power.tsv", "--macro-mw", "fakeram_256x128=3.0")
    assert status == 1, output
    assert "--macro-mw fakeram_256x128: no such macro" in output

    status, output = power(CASES / "power.tsv")
    assert status == 0, output
    assert "power 0.168 mW" in output
    assert "2 buffers and inverters, 1 clock gates, 2 sinks" in output
    groups = rows(output, "group")
    assert groups["clock network"][:5] == ["2", "0.060", "0.090", "0.002", "0.152"]
    assert groups["clock gates"][0] == "1"
    assert groups["registers"][0] == "2"
    assert groups["ports"][0] == "3"
    assert groups["combinational"][0] == "3"
    assert groups["taps and fill"][0] == "1"
    modules = rows(output, "module")
    assert modules["clock network"][0] == "2"
    assert modules["u_completion.g_bank[0]"][0] == "2"


def test_power_breakdown_fails_on_a_missing_column():
    status, output = power(CASES / "power_no_leakage.tsv")
    assert status == 1, output
    assert "no column leakage_w in the header" in output


def test_power_breakdown_fails_on_an_unparsed_row():
    status, output = power(CASES / "power_unparsed.tsv")
    assert status == 1, output
    assert "power_unparsed.tsv line 4: unparsed power" in output


def test_power_breakdown_fails_on_a_missing_file(tmp_path):
    status, output = power(tmp_path / "instances.tsv")
    assert status == 1, output
    assert "no file" in output


def test_power_breakdown_fails_on_a_cell_without_a_row(tmp_path):
    table = tmp_path / "instances.tsv"
    table.write_text("".join(line for line in (CASES / "power.tsv").open() if not line.startswith("hold7\t")))
    status, output = power(table)
    assert status == 1, output
    assert "no power row for hold7" in output


def test_cell_breakdown_keeps_its_counts_without_lef():
    status, output = run("flow/cell_breakdown.py", NETLIST, "--queues", 96)
    assert status == 0, output
    assert "area" not in output
    assert output.splitlines()[2].split() == ["kind", "cells", "share"]
    assert "hold*                                      1" in output


def test_cell_breakdown_adds_the_area():
    status, output = run("flow/cell_breakdown.py", NETLIST, "--queues", 96, "--lef", CASES / "cells.lef")
    assert status == 0, output
    kinds = {line[:34].strip(): line[34:].split() for line in output.split("\n\n")[1].splitlines()[1:]}
    assert kinds["flops and latches"] == ["2", "18.2%", "0.7"]
    assert "standard cells without taps and fill: 11 cells, 1.8 um2" in output


def test_cell_breakdown_fails_on_a_cell_without_a_size():
    status, output = run("flow/cell_breakdown.py", NETLIST, "--queues", 96, "--lef", CASES / "cells_no_icg.lef")
    assert status == 1, output
    assert "no SIZE in the LEF files for ICGx1_ASAP7_75t_SL" in output


def test_cell_breakdown_fails_on_a_missing_lef(tmp_path):
    status, output = run("flow/cell_breakdown.py", NETLIST, "--queues", 96, "--lef", tmp_path / "cells.lef")
    assert status == 1, output
    assert "cannot read" in output
