"""flow/drc_coverage.py on saved window lists (tests/cases/drc_coverage): totals, watched windows, streaks."""
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DRAWS = ROOT / "tests" / "cases" / "drc_coverage" / "draws.json"


def coverage(*arguments):
    result = subprocess.run([sys.executable, "flow/drc_coverage.py", "--saved", str(DRAWS), "--die", "40", "30", *arguments],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def table(output):
    lines = output.split("\n\n", 1)[0].splitlines()[1:]
    return {line.split()[0]: [int(field) for field in line.split()[1:]] for line in lines}


def test_counts_new_windows_watched_windows_and_draws_adding_none():
    status, output = coverage("--watch", "2:1-2", "--watch", "3:1-1")
    assert status == 0, output
    assert "covered of 12" in output and "watched of 3" in output
    rows = table(output)
    assert rows["default"] == [3, 3, 3, 1, 0]
    assert rows["1"] == [2, 1, 4, 1, 0]
    assert rows["2"] == [1, 0, 4, 1, 1]
    assert rows["3"] == [2, 0, 4, 1, 2]
    assert rows["4"] == [1, 1, 5, 2, 0]
    assert "watched windows never checked: 2:2" in output
    assert output.rstrip().splitlines()[-3:] == ["...#", "..##", "##.."]


def test_without_watch_prints_no_streak():
    status, output = coverage()
    assert status == 0, output
    assert "watched" not in output
    assert table(output)["4"] == [1, 1, 5]


def test_save_keeps_every_run(tmp_path):
    saved = tmp_path / "all.json"
    status, output = coverage("--save", str(saved))
    assert status == 0, output
    assert json.load(open(saved)) == json.load(open(DRAWS))


def test_refuses_a_bad_watch():
    status, output = coverage("--watch", "2-1")
    assert status == 1 and "--watch 2-1: not COLUMN:FIRST-LAST" in output
    status, output = coverage("--watch", "4:0-0")
    assert status == 1 and "outside the die: [(4, 0)]" in output
