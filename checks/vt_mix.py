#!/usr/bin/env python3
"""Count standard cells by threshold voltage in a gate netlist or a DEF, and hold SLVT to its share."""
import argparse
import re
import sys

SLVT_MAX = 0.25
FLAVOURS = (("SL", "SLVT"), ("SRAM", "SRAM"), ("L", "LVT"), ("R", "RVT"))
UNCOUNTED = ("FILLER", "FILLERxp5", "DECAP", "TAPCELL")


def masters_of_def(text):
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise SystemExit("vt_mix: no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M)


def masters_of_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a gate netlist (.v) or a placed or routed DEF")
    args = parser.parse_args()
    with open(args.design) as handle:
        text = handle.read()
    masters = masters_of_def(text) if re.search(r"^DESIGN \S+ ;", text, re.M) else masters_of_verilog(text)

    counts = {name: 0 for _, name in FLAVOURS}
    flops = 0
    gates = 0
    for master in masters:
        match = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", master)
        if not match or match.group(1).startswith(UNCOUNTED):
            continue
        flavour = dict(FLAVOURS).get(match.group(2))
        if flavour is None:
            raise SystemExit(f"vt_mix: unknown flavour in {master}")
        counts[flavour] += 1
        if re.match(r"^(DFF|SDF)", match.group(1)):
            flops += 1
        if match.group(1).startswith("ICG"):
            gates += 1

    total = sum(counts.values())
    if total == 0:
        raise SystemExit("vt_mix: no standard cells found")
    for _, name in FLAVOURS:
        print(f"{name:5} {counts[name]:7d} {100 * counts[name] / total:5.1f}%")
    print(f"cells {total}, flops {flops}, clock gates {gates}")
    share = counts["SLVT"] / total
    ok = share <= SLVT_MAX
    print(f"{'PASS' if ok else 'FAIL'} vt_mix: SLVT {100 * share:.1f}% of {total} cells, at most {100 * SLVT_MAX:.0f}%")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
