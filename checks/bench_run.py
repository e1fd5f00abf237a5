#!/usr/bin/env python3
"""Run the testbench once on a level's RTL in the simulator, four states, with the given plusargs."""
import argparse
import json
import os
import subprocess
import sys

import rtl_files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="+", help="RTL files in place of the design's own, macro models included")
    parser.add_argument("--simulate", required=True, help="command that runs a bench: SIMULATE TOP FILELIST ARGS")
    parser.add_argument("--work", required=True)
    parser.add_argument("plusargs", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    with open(args.design) as handle:
        bench = json.load(handle)["bench"]
    filelist, design = rtl_files.write_filelist(args.design, args.work, bench["files"], args.files, "bench_run")
    period = design["clocks"][0]["period_ns"]
    name = ",".join(plusarg.lstrip("+") for plusarg in args.plusargs)

    # the sign-off's bench gives the first clock's period last, at a timescale of 1 ns
    command = [*args.simulate.split(), bench["top"], filelist, "--timescale", "1ns/1ps", *args.plusargs,
               f"+period_ns={period}"]
    log = os.path.join(args.work, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    last = lines[-1] if lines else ""
    summary = [line for line in lines if line.startswith("test ")]
    if result.returncode != 0 or last != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        print("\n".join(lines[-30:]))
        print(f"FAIL bench_run {name}: exit {result.returncode}, last line '{last}', see {log}")
        sys.exit(1)
    print("\n".join(summary))
    print(f"PASS bench_run {name} at {design['top']}")


if __name__ == "__main__":
    main()
