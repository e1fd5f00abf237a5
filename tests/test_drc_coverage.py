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


def window_file(path, boxes):
    """A window GDS of the 40 x 30 um test die (4 x 3 windows of 10 um): the die's outline and boxes by layer."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tdc")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 40, 30))
    for number, box in enumerate(boxes, start=1):
        top.shapes(layout.layer(number, 0)).insert(db.DBox(*box))
    layout.write(str(path))


def run_windows(folder, tmp_path):
    saved = tmp_path / "run.json"
    result = subprocess.run([sys.executable, "flow/drc_coverage.py", "--run", "x", str(folder), "--save", str(saved),
                             "--die", "40", "30"], cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, json.load(open(saved))[0][1]


# a window clipped on every layer, and one over a macro: its metal fills the window's height but not its width,
# and a cell's small shapes outside it come along
FULL = [(9.4, 9.4, 20.6, 20.6), (9.5, 9.5, 20.5, 20.5)]
OVER_MACRO = [(21.2, 19.4, 28.0, 30.0), (21.3, 19.5, 27.9, 29.9)] + [(31.0, 25.0, 31.1, 25.3)] * 5


def test_places_window_files_also_over_a_macro(tmp_path):
    window_file(tmp_path / "window0.gds", FULL)
    window_file(tmp_path / "window1.gds", OVER_MACRO)
    status, output, windows = run_windows(tmp_path, tmp_path)
    assert status == 0, output
    assert windows == [[1, 1], [2, 2]]


def test_fails_on_a_window_file_it_cannot_place(tmp_path):
    window_file(tmp_path / "window0.gds", FULL)
    window_file(tmp_path / "window1.gds", [(31.0, 25.0, 31.1, 25.3)] * 3)
    status, output, windows = run_windows(tmp_path, tmp_path)
    assert status == 1 and "1 of 2 windows of x not located" in output
    assert windows == [[1, 1]]


def test_fails_on_two_files_in_one_window(tmp_path):
    window_file(tmp_path / "window0.gds", FULL)
    window_file(tmp_path / "window1.gds", FULL)
    status, output, windows = run_windows(tmp_path, tmp_path)
    assert status == 1 and "1 windows of x placed where another is" in output


def test_cells_across_a_window_edge_do_not_move_it(tmp_path):
    straddling = [(19.6, 9.4, 21.6, 20.6)] * 5
    window_file(tmp_path / "window0.gds", FULL + straddling)
    window_file(tmp_path / "window1.gds", OVER_MACRO)
    status, output, windows = run_windows(tmp_path, tmp_path)
    assert status == 0, output
    assert windows == [[1, 1], [2, 2]]
