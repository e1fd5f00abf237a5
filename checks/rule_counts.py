#!/usr/bin/env python3
"""Run the flow's compliance script on a routed DEF and hold every rule count to zero."""
import argparse
import os
import re
import subprocess
import sys

COUNTS = ("unpadded_pin_dense_cells", "reserved_m7_track_shapes", "clock_trunk_shapes_below_m6")
SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "compliance.tcl")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--openroad", required=True, help="command of the OpenROAD shell")
    parser.add_argument("--clocks", default="core_clk cfg_clk")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.design):
        raise SystemExit(f"rule_counts: no file {args.design}")

    report = os.path.join(args.work, "compliance.txt")
    log = os.path.join(args.work, "compliance.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, COMPLIANCE_DEF=args.design, COMPLIANCE_REPORT=report, COMPLIANCE_CLOCKS=args.clocks)
    with open(log, "w") as handle:
        subprocess.run([*args.openroad.split(), "-exit", SCRIPT], stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = open(report).read() if os.path.exists(report) else ""
    found = dict(re.findall(r"^(\w+) (\d+)$", text, re.M))
    missing = [name for name in COUNTS if name not in found]
    if missing:
        print(open(log).read()[-2000:])
        print(f"FAIL rule_counts: the compliance script gave no {', '.join(missing)}, see {log}")
        sys.exit(1)

    failed = []
    for name in COUNTS:
        count = int(found[name])
        if count:
            failed.append(name)
        print(f"{'PASS' if count == 0 else 'FAIL'} {name}: {count}")
    for line in text.splitlines():
        if not re.match(r"^\w+ \d+$", line):
            print(f"  {line}")
    if failed:
        print(f"FAIL rule_counts: {', '.join(failed)} not zero")
        sys.exit(1)
    print("PASS rule_counts: every rule count is zero")


if __name__ == "__main__":
    main()
