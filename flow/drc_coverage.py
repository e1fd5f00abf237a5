"""Which 10 um windows of the die the sign-off drc draws checked, from the window GDS files of each run.

Prints, for each draw in the order given, the windows it drew, how many of them no earlier draw had drawn,
and the running total; with --watch, how many of the watched windows are drawn so far and how many draws
in a row have added no window, the two stopping rules of a series of draws."""
import argparse
import collections
import glob
import json
import math
import os
import sys


def window_of(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or not (8 < box.width() < 14 and 8 < box.height() < 14):
            continue
        votes[(math.floor(box.center().x / 10), math.floor(box.center().y / 10))] += 1
    if not votes:
        print(f"drc coverage: {path} holds no shape of a window's size, so its place is not known", file=sys.stderr)
        return None
    return votes.most_common(1)[0][0]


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

    runs = []
    for path in args.saved:
        runs.extend(json.load(open(path)))
    for name, folder in args.run:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc coverage: no window GDS in {folder}")
        located = [window_of(path) for path in files]
        if None in located:
            print(f"drc coverage: {located.count(None)} of {len(files)} windows of {name} not located", file=sys.stderr)
        runs.append([name, sorted(set(window for window in located if window is not None))])
    if args.save:
        json.dump(runs, open(args.save, "w"))

    columns, rows = math.ceil(args.die[0] / 10), math.ceil(args.die[1] / 10)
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


if __name__ == "__main__":
    main()
