"""Which 10 um windows of the die the sign-off drc draws checked, from the window GDS files of each run.

Prints, for each draw in the order given, the windows it drew, how many of them no earlier draw had drawn,
and the running total; with --watch, how many of the watched windows are drawn so far and how many draws
in a row have added no window, the two stopping rules of a series of draws. Fails if a window file cannot
be placed in one window, or two files of a run fall into one window."""
import argparse
import collections
import glob
import json
import math
import os
import sys


def window_of(path, columns, rows, die):
    """The window (column, row) of one window GDS. The die is cut into columns x rows equal windows (9.95 x 9.74 um
    here). A window file holds the vias clipped to its window with a margin of about 0.6 um, the wires and cells
    that reach into it whole, and over a macro it may have nothing that fills the window in both directions.
    Each layer whose extent is at least 8 um in one direction and at most 14 um in both votes, with its area,
    for every window whose box widened by 0.7 um holds it; cells that straddle a window's edge give narrow
    boxes that fit no such box, or few votes. Returns None unless one window has the most votes."""
    import klayout.db as db

    width, height = die[0] / columns, die[1] / rows
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or max(box.width(), box.height()) > 14 or max(box.width(), box.height()) < 8:
            continue
        for column in range(math.floor((box.right - 0.7) / width), math.floor((box.left + 0.7) / width) + 1):
            for row in range(math.floor((box.top - 0.7) / height), math.floor((box.bottom + 0.7) / height) + 1):
                votes[(column, row)] += box.area()
    ranked = votes.most_common(2)
    if not ranked or (len(ranked) == 2 and ranked[0][1] == ranked[1][1]):
        print(f"drc coverage: {path} holds no window-sized layer that places it in one window", file=sys.stderr)
        return None
    return ranked[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", nargs=2, metavar=("NAME", "DRC_DIR"), default=[],
                        help="a drc run's name and its folder of window*.gds")
    parser.add_argument("--saved", action="append", default=[], help="windows written earlier by --save")
    parser.add_argument("--save", help="write the windows of every run, --saved ones first, here")
    parser.add_argument("--watch", action="append", default=[], metavar="COLUMN:FIRST-LAST",
                        help="windows to follow, a column and a range of rows, such as 8:1-10")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    columns, rows = math.ceil(args.die[0] / 10), math.ceil(args.die[1] / 10)
    runs = []
    problems = []
    for path in args.saved:
        runs.extend(json.load(open(path)))
    for name, folder in args.run:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc coverage: no window GDS in {folder}")
        located = [window_of(path, columns, rows, args.die) for path in files]
        placed = [window for window in located if window is not None]
        if None in located:
            problems.append(f"drc coverage: {located.count(None)} of {len(files)} windows of {name} not located")
        if len(set(placed)) < len(placed):
            problems.append(f"drc coverage: {len(placed) - len(set(placed))} windows of {name} placed where another is")
        runs.append([name, sorted(set(placed))])
    if args.save:
        json.dump(runs, open(args.save, "w"))

    watched = set()
    for text in args.watch:
        try:
            column, span = text.split(":")
            first, last = span.split("-")
            watched |= {(int(column), row) for row in range(int(first), int(last) + 1)}
        except ValueError:
            sys.exit(f"drc coverage: --watch {text}: not COLUMN:FIRST-LAST")
    outside = sorted(window for window in watched if not (0 <= window[0] < columns and 0 <= window[1] < rows))
    if outside:
        sys.exit(f"drc coverage: watched windows outside the die: {outside}")
    seen = set()
    streak = 0
    print(f"{'run':24} {'windows':>8} {'new':>5} {'covered':>8} of {columns * rows}"
          + (f" {'watched':>8} of {len(watched)} {'none in a row':>14}" if watched else ""))
    for name, windows in runs:
        windows = set(map(tuple, windows))
        new = windows - seen
        seen |= windows
        streak = 0 if new else streak + 1
        print(f"{name:24} {len(windows):8} {len(new):5} {len(seen):8}"
              + (f" {len(watched & seen):8} {'':{3 + len(str(len(watched)))}} {streak:13}" if watched else ""))
    if watched:
        print()
        print("watched windows never checked: " + (" ".join(f"{c}:{r}" for c, r in sorted(watched - seen)) or "none"))
    print()
    print("windows checked (#) and never checked (.), north at the top, west at the left")
    for row in range(rows - 1, -1, -1):
        print("".join("#" if (column, row) in seen else "." for column in range(columns)))
    if problems:
        sys.exit("\n".join(problems))


if __name__ == "__main__":
    main()
