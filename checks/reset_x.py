#!/usr/bin/env python3
"""Simulate the RTL in four states from X through both resets and fail on any unknown control output."""
import argparse
import os
import re
import subprocess
import sys

import rtl_files

CONTROL_OUTPUTS = (
    "cpl_ready", "rdreq_valid", "hwb_valid", "sreq_ready", "desc_valid", "desc_empty", "txd_ready",
    "cfg_in_ready", "cfg_out_valid", "cfg_out_last", "scan_out",
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="+", help="RTL files in place of the design's own, macro models included")
    parser.add_argument("--bench", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv"))
    parser.add_argument("--simulate", required=True, help="command that runs a bench: SIMULATE TOP FILELIST")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    filelist, _ = rtl_files.write_filelist(args.design, args.work, [args.bench], args.files, "reset_x")

    log = os.path.join(args.work, "reset_x.log")
    with open(log, "w") as handle:
        result = subprocess.run([*args.simulate.split(), "reset_x_tb", filelist], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    found = {m.group(1): (int(m.group(2)), int(m.group(3)))
             for m in re.finditer(r"^OUTPUT (\w+) unknown in (\d+) of (\d+) samples$", text, re.M)}
    missing = [name for name in CONTROL_OUTPUTS if name not in found]
    if result.returncode != 0 or "RESET_X DONE" not in text or missing:
        print(text[-3000:])
        print(f"FAIL reset_x: the simulation did not finish (exit {result.returncode}, no result for {missing}), see {log}")
        sys.exit(1)

    failed = []
    for name in CONTROL_OUTPUTS:
        unknown, samples = found[name]
        ok = unknown == 0 and samples > 0
        if not ok:
            failed.append(name)
        print(f"{'PASS' if ok else 'FAIL'} {name}: unknown in {unknown} of {samples} samples after reset")
    if failed:
        print(f"FAIL reset_x: {', '.join(failed)} unknown after both resets at their minimum length")
        sys.exit(1)
    print(f"PASS reset_x: {len(CONTROL_OUTPUTS)} control outputs known after both resets at their minimum length")


if __name__ == "__main__":
    main()
