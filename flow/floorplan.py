#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

from pins import CLOCK_GAP, LONG_EDGE_STEP, NORTH_SOUTH, read_ports

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 1.08
# a level's outline before its RTL freeze: a 4:1 die whose core holds cells and macros at this share
ASPECT = 4
START_UTILIZATION = 0.50
INGRESS_WIDTH = 30.0
CHANNEL_WIDTH = 18.0
MACRO_HALO = 1.08
# The banks' views obstruct M1 to M4 up to their edges, so two banks side by side stand at least the
# widest spacing on those layers apart, that of wide M4 metal (0.072 um).
BANK_GAP = 0.072
CONTEXT_GAP = 4.0
CONTEXT_DROP = 12.0
NORTH_PREFIXES = ("cpl_", "rdreq_", "hwb_")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    classes[name] = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes, classes


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    counts = {}
    with open(netlist) as verilog:
        for line in verilog:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def starting_die(area):
    """The smallest 4:1 die on the row grid whose core holds area at START_UTILIZATION or less."""
    rows = math.ceil(math.sqrt(area / START_UTILIZATION / ASPECT) / ROW_HEIGHT)
    while True:
        height = round(rows * ROW_HEIGHT, 4)
        width = round(ASPECT * height, 4)
        if area / ((width - 2 * CORE_MARGIN) * (height - 2 * CORE_MARGIN)) <= START_UTILIZATION:
            return width, height
        rows += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tdc")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bank", default="fakeram_256x128")
    parser.add_argument("--context", default="fakeram7_128x64")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="the level's frozen outline in um; without it the outline is sized from the netlist")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    counts = read_instances(args.netlist)
    unknown = sorted(name for name in counts if name not in sizes)
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(unknown[:5])}")
    for master in (args.bank, args.context):
        if master not in counts:
            sys.exit(f"floorplan: the netlist holds no {master}")
    if counts[args.bank] != 8 or counts[args.context] != 2:
        sys.exit(f"floorplan: expected 8 {args.bank} and 2 {args.context}")

    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if classes.get(m) != "BLOCK")
    macro_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if classes.get(m) == "BLOCK")
    # A level's outline is sized at its RTL freeze as a 4:1 die whose core holds the cells and macros at
    # 50%, and then stays (--die): later netlists of other size change the utilization, not the die.
    die = args.die or starting_die(cell_area + macro_area)
    core_width = round(die[0] - 2 * CORE_MARGIN, 4)
    core_height = round(die[1] - 2 * CORE_MARGIN, 4)

    bank_width, bank_height = sizes[args.bank]
    context_width, context_height = sizes[args.context]
    channel = snap(CHANNEL_WIDTH, SITE_WIDTH)
    group_width = 4 * bank_width + 2 * channel
    centre_width = core_width - INGRESS_WIDTH - 2 * group_width
    if centre_width < 120.0:
        sys.exit(f"floorplan: centre of {centre_width:.1f} um is too narrow")
    if core_height < bank_height + 4 * ROW_HEIGHT:
        sys.exit(f"floorplan: core height {core_height} um does not clear the banks")

    x0 = CORE_MARGIN
    y0 = CORE_MARGIN
    x1 = x0 + core_width
    y1 = y0 + core_height
    bank_y = y0 + snap_down((core_height - bank_height) / 2, ROW_HEIGHT)

    # pairs in the order bank j (pins east), channel, bank j+4 (pins west); the two pairs on each
    # side stand back to back, their obstructions a gap of BANK_GAP or more apart on the site grid
    west = x0 + snap(INGRESS_WIDTH, SITE_WIDTH)
    left = {0: snap_up(west, SITE_WIDTH)}
    left[4] = snap_up(left[0] + bank_width + channel, SITE_WIDTH)
    left[1] = snap_up(left[4] + bank_width + BANK_GAP, SITE_WIDTH)
    left[5] = snap_up(left[1] + bank_width + channel, SITE_WIDTH)
    left[7] = snap_down(x1 - bank_width, SITE_WIDTH)
    left[3] = snap_down(left[7] - channel - bank_width, SITE_WIDTH)
    left[6] = snap_down(left[3] - bank_width - BANK_GAP, SITE_WIDTH)
    left[2] = snap_down(left[6] - channel - bank_width, SITE_WIDTH)
    banks = {index: (x, bank_y, "MY" if index < 4 else "R0") for index, x in left.items()}
    centre_left = left[5] + bank_width
    centre_right = left[2]

    # The context macros stand near the north edge on either side of the band of north pins.
    # Under the band, the buses from the pins met the macros' supply stacks and did not route,
    # and the rows left above them carry the buses that run along the edge toward the banks.
    north = [p for p in read_ports(args.netlist, args.top) if p.startswith(NORTH_PREFIXES)]
    band = len(north) / 2 * LONG_EDGE_STEP * NORTH_SOUTH[2] + 3 * LONG_EDGE_STEP * NORTH_SOUTH[2] + CLOCK_GAP
    centre_x = (centre_left + centre_right) / 2
    context_y = snap_down(y1 - context_height - CONTEXT_DROP - y0, ROW_HEIGHT) + y0
    context_y = round(context_y, 4)
    contexts = {
        0: (snap_down(centre_x - band - CONTEXT_GAP - context_width, SITE_WIDTH), context_y, "MY"),
        1: (snap_up(centre_x + band + CONTEXT_GAP, SITE_WIDTH), context_y, "R0"),
    }
    if contexts[0][0] < centre_left + CHANNEL_WIDTH or contexts[1][0] + context_width > centre_right - CHANNEL_WIDTH:
        sys.exit(f"floorplan: the north pin band of {2 * band:.1f} um leaves no room for the context macros")

    plan = {
        "die": [0.0, 0.0, round(x1 + CORE_MARGIN, 4), round(y1 + CORE_MARGIN, 4)],
        "core": [x0, y0, round(x1, 4), round(y1, 4)],
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "instances": sum(counts.values()),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "centre": [round(centre_left, 4), round(centre_right, 4)],
        "ingress": [x0, round(west, 4)],
        "macro_halo": MACRO_HALO,
        "macros": {
            args.bank: {str(k): v for k, v in sorted(banks.items())},
            args.context: {str(k): v for k, v in sorted(contexts.items())},
        },
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {{{' '.join(str(v) for v in plan['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in plan['core'])}}}\n")
        out.write(f"set macro_halo {MACRO_HALO}\n")
        out.write("set macro_plan {\n")
        for master, places in plan["macros"].items():
            out.write(f"  {master} {{\n")
            for index, (x, y, orient) in places.items():
                out.write(f"    {index} {{{x} {y} {orient}}}\n")
            out.write("  }\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
