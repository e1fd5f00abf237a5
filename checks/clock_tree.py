#!/usr/bin/env python3
"""Measure clock skew and insertion delay per clock and corner on the routed block, one corner a session."""
import argparse
import os
import re
import subprocess
import sys

SKEW_MAX_PS = 80.0
INSERTION_MAX_PS = 350.0
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "cfg_clk")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--spef", required=True, help="parasitics of the routed database")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--router", required=True, help="command of the place-and-route shell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--parallel", type=int, default=3, help="sessions at once")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    for path in (args.db, args.spef, args.sdc):
        if not os.path.isfile(path):
            raise SystemExit(f"clock_tree: no file {path}")

    # each corner in a session of its own
    sessions = {}
    pending = list(CORNERS)
    results = {}
    while pending or sessions:
        while pending and len(sessions) < max(1, args.parallel):
            corner = pending.pop(0)
            log = open(os.path.join(args.work, f"clock_tree_{corner}.log"), "w")
            environment = dict(os.environ, CLOCK_TREE_DB=args.db, CLOCK_TREE_SPEF=args.spef, CLOCK_TREE_SDC=args.sdc,
                               CLOCK_TREE_CORNER=corner, CLOCK_TREE_CLOCKS=" ".join(CLOCKS))
            process = subprocess.Popen([*args.router.split(), "-exit", SCRIPT], stdout=log, stderr=subprocess.STDOUT,
                                       env=environment)
            sessions[process.pid] = (corner, process, log)
        pid, status = os.wait()
        if pid not in sessions:
            continue
        corner, process, log = sessions.pop(pid)
        log.close()
        with open(log.name) as handle:
            text = handle.read()
        for match in re.finditer(r"^CLOCK (\S+) (\S+) sinks (\d+) min (\S+) max (\S+) earliest (\S+) latest (\S+)$", text, re.M):
            clock, at, sinks, low, high, earliest, latest = match.groups()
            results[(clock, at)] = (int(sinks), float(low), float(high), earliest, latest)
        if os.waitstatus_to_exitcode(status) != 0:
            print(text[-2000:])
            print(f"FAIL clock_tree: the {corner} session failed, see {log.name}")
            for other in sessions.values():
                other[1].kill()
            sys.exit(1)

    print(f"{'clock':10} {'corner':6} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7} {'result':>6}")
    failed = []
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in results:
                failed.append(f"{clock} {corner} not measured")
                print(f"{clock:10} {corner:6} {'-':>6} {'-':>9} {'-':>9} {'-':>7} {'FAIL':>6}")
                continue
            sinks, low, high, earliest, latest = results[(clock, corner)]
            skew = high - low
            misses = []
            if skew > SKEW_MAX_PS:
                misses.append(f"skew {skew:.1f} ps")
            if high > INSERTION_MAX_PS:
                misses.append(f"insertion {high:.1f} ps")
            if misses:
                failed.append(f"{clock} {corner} {' and '.join(misses)} (latest {latest}, earliest {earliest})")
            print(f"{clock:10} {corner:6} {sinks:6d} {low:9.1f} {high:9.1f} {skew:7.1f} {'FAIL' if misses else 'PASS':>6}")
    print(f"arrivals in ps at flop and latch clock pins without derates; skew at most {SKEW_MAX_PS:.0f} ps, "
          f"insertion at most {INSERTION_MAX_PS:.0f} ps")
    if failed:
        for reason in failed:
            print(f"FAIL clock_tree: {reason}")
        sys.exit(1)
    print("PASS clock_tree: skew and insertion within the budget for both clocks at every corner")


if __name__ == "__main__":
    main()
