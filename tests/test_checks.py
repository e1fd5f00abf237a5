import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def tool(variable):
    text = (ROOT / "tools" / "tools.mk").read_text()
    return re.search(rf"^{variable} :?= (.+)$", text, re.M).group(1)


SIMULATE = str(ROOT / tool("SIMULATE"))
CELL_MODELS = str(ROOT / tool("CELL_MODELS"))
ROUTER = tool("PNR")
OPENROAD = re.search(r"^LAYOUT_OPENROAD \?= (.+)$", (ROOT / "flow" / "flow.mk").read_text(), re.M).group(1)


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_scan_shift_finds_a_short_chain(tmp_path):
    case = CASES / "checks_scan_shift"
    status, output = run("checks/scan_shift.py", "--netlist", case / "short_chain.v", "--chains", case / "chains.txt",
                         "--liberty-dir", LIBERTY_DIR, "--cell-models", CELL_MODELS, "--simulate", SIMULATE, "--work", tmp_path)
    assert status == 1, output
    assert "FAIL chain 5:" in output
    assert "PASS chain 4:" in output


def test_scan_shift_counts_and_balances_chains(tmp_path):
    case = CASES / "checks_scan_shift"
    status, output = run("checks/scan_shift.py", "--netlist", case / "short_chain.v", "--chains", case / "eleven_chains.txt",
                         "--liberty-dir", LIBERTY_DIR, "--cell-models", CELL_MODELS, "--simulate", SIMULATE, "--work", tmp_path)
    assert status == 1, output
    assert "11 chains, not 12" in output
    assert "more than 10%" in output


def test_reset_x_finds_an_unknown_valid(tmp_path):
    status, output = run("checks/reset_x.py", "--files", CASES / "checks_reset_x" / "tdc.sv", "--simulate", SIMULATE,
                         "--work", tmp_path)
    assert status == 1, output
    assert "FAIL rdreq_valid:" in output
    assert "PASS cpl_ready:" in output


def test_bench_run_finds_a_lost_ring_mask_bit(tmp_path):
    design = json.loads((ROOT / "designs" / "tdc_q128.json").read_text())
    line = "sched_mask = sched_mask | (mask_all[q] & {12{sched_lookup[q]}});"
    lost = "sched_mask = (q == NUM_QUEUES / 2 ? sched_mask ^ 12'h800 : sched_mask) | (mask_all[q] & {12{sched_lookup[q]}});"
    source = (ROOT / "rtl" / "tdc_queue_state.sv").read_text()
    assert source.count(line) == 1
    changed = tmp_path / "tdc_queue_state.sv"
    changed.write_text(source.replace(line, lost))
    files = [macro["model"] for macro in design["macros"]]
    files += [changed if path.endswith("tdc_queue_state.sv") else path for path in design["files"]]
    status, output = run("checks/bench_run.py", "--design", "designs/tdc_q128.json", "--files", *files, "--simulate", SIMULATE,
                         "--work", tmp_path / "work", "+test=ring_65536")
    assert status == 1, output
    assert "FAIL bench_run test=ring_65536" in output


def test_clock_tree_finds_a_late_branch(tmp_path):
    case = CASES / "checks_clock_tree"
    status, output = run("checks/clock_tree.py", "--db", case / "late_branch.def", "--spef", case / "late_branch.spef",
                         "--sdc", case / "late_branch.sdc", "--router", ROUTER, "--work", tmp_path)
    assert status == 1, output
    assert re.search(r"^core_clk +SS +2 .* FAIL$", output, re.M)
    assert "FAIL clock_tree: core_clk SS skew" in output
    assert re.search(r"^cfg_clk +FF +1 .* PASS$", output, re.M)


def test_rule_counts_finds_each_rule_broken(tmp_path):
    status, output = run("checks/rule_counts.py", "--def", CASES / "checks_rules" / "crowded.def", "--openroad", OPENROAD,
                         "--work", tmp_path)
    assert status == 1, output
    for count in ("unpadded_pin_dense_cells", "reserved_m7_track_shapes", "clock_trunk_shapes_below_m6"):
        assert f"FAIL {count}: 1" in output


def test_vt_mix_finds_too_much_slvt():
    status, output = run("checks/vt_mix.py", CASES / "vt_mix" / "slvt_heavy.v")
    assert status == 1, output
    assert "FAIL vt_mix" in output


def test_placed_design_finds_a_broken_floorplan():
    case = CASES / "placed_design"
    status, output = run("checks/placed_design.py", "--def", case / "broken.def", "--plan", case / "plan.json",
                         "--settings", case / "broken_settings.tcl")
    assert status == 1, output
    assert "FAIL " in output


def macro_spacing(case):
    lef = LIBERTY_DIR.parent.parent / "lef"
    return run("checks/macro_spacing.py", "--def", CASES / "macro_spacing" / case, "--tech-lef", lef / "asap7_tech_1x_201209.lef",
               "--lef", lef / "fakeram_256x128.lef", "--lef", lef / "fakeram7_128x64.lef")


def test_macro_spacing_fails_abutting_banks():
    status, output = macro_spacing("abut.def")
    assert status == 1, output
    assert "MISS left obstruction and right obstruction on M4: 0.000 um, rule 0.072 um" in output


def test_macro_spacing_passes_banks_a_wide_m4_space_apart():
    status, output = macro_spacing("apart.def")
    assert status == 0, output
    assert "1 neighbouring pairs within 1.0 um, 0 below" in output
