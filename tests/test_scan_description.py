import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LEF = CASES / "scan_description_cells.lef"
NETLIST = CASES / "scan_description_tdc.v"


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def check(netlist, scan_def, chain_file):
    return run("checks/scan_description.py", "--netlist", netlist, "--lef", LEF, "--scan-def", scan_def,
               "--chain-file", chain_file, "--routed-def", CASES / "scan_description_tdc.def", "--chains", 2)


@pytest.fixture
def written(tmp_path):
    scan_def, chain_file = tmp_path / "tdc_scan.def", tmp_path / "tdc_scan_chains.json"
    status, output = run("flow/scan_def.py", "--def", CASES / "scan_description_tdc.def",
                         "--chains", CASES / "scan_description_chains.txt", "--lef", LEF,
                         "--scan-def", scan_def, "--chain-file", chain_file)
    assert status == 0, output
    return scan_def, chain_file


def test_scan_description_passes_the_written_files(written):
    scan_def, chain_file = written
    status, output = check(NETLIST, scan_def, chain_file)
    assert status == 0, output
    assert "lockups scan_lockup_0_0 after bit 2" in output
    assert "PASS scan_description: 2 chains of 3 to 4 flops, 7 scan flops" in output
    text = scan_def.read_text()
    assert "+ STOP scan_lockup_0_0 D ;\n    - chain_0_segment_2\n      + PARTITION cfg_clk_rising MAXBITS 2\n" \
           "      + START scan_lockup_0_0 Q\n" in text
    assert "u_a.q\\[1\\]$_DFF_P_ ( IN SI ) ( OUT QN )" in text
    chains = json.loads(chain_file.read_text())["chains"]
    assert [(chain["length"], chain["inversions"], chain["parity"]) for chain in chains] == \
        [(4, 6, "non-inverting"), (3, 3, "inverting")]
    assert chains[0]["lockups"][0]["capture"] == {"clock": "cfg_clk", "edge": "rising"}


def test_scan_description_finds_two_swapped_elements(written):
    scan_def, chain_file = written
    status, output = check(NETLIST, CASES / "scan_description_swapped.def", chain_file)
    assert status == 1, output
    assert "chain 1 bit 1: scan DEF has u_c_q5, the netlist u_c_q4" in output
    assert "FAIL scan_description: 1 differences" in output


def test_scan_description_finds_a_wrong_parity(written):
    scan_def, chain_file = written
    status, output = check(NETLIST, scan_def, CASES / "scan_description_parity.json")
    assert status == 1, output
    assert 'chain file.chains[1].parity is "non-inverting", the netlist gives "inverting"' in output


def test_scan_description_finds_a_flop_outside_the_chains(written):
    scan_def, chain_file = written
    status, output = check(CASES / "scan_description_unchained.v", scan_def, chain_file)
    assert status == 1, output
    assert "scan flop u_d_spare belongs to no chain" in output


def test_scan_description_refuses_cut_files(written, tmp_path):
    scan_def, chain_file = written
    cut_def = tmp_path / "cut.def"
    cut_def.write_text(scan_def.read_text().split("END SCANCHAINS")[0])
    status, output = check(NETLIST, cut_def, chain_file)
    assert status == 1, output
    assert "FAIL scan_description:" in output and "ends early" in output

    cut_chains = tmp_path / "cut.json"
    cut_chains.write_text(chain_file.read_text()[:200])
    status, output = check(NETLIST, scan_def, cut_chains)
    assert status == 1, output
    assert "is no JSON" in output


def test_scan_def_refuses_an_order_that_the_layout_lacks(tmp_path):
    lines = (CASES / "scan_description_chains.txt").read_text().splitlines()
    lines[8], lines[9] = lines[9], lines[8]
    chains = tmp_path / "chains.txt"
    chains.write_text("\n".join(lines) + "\n")
    status, output = run("flow/scan_def.py", "--def", CASES / "scan_description_tdc.def", "--chains", chains,
                         "--lef", LEF, "--scan-def", tmp_path / "tdc_scan.def", "--chain-file", tmp_path / "chains.json")
    assert status == 1, output
    assert "scan_def: net q4 is driven by u_c_q4 QN (SDFHx1_ASAP7_75t_R), not by PIN scan_in[1]" in output
