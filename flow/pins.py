#!/usr/bin/env python3
import argparse
import json
import re
import sys

# vertical layer for the long edges, horizontal for the short ones (offset, pitch from the kit's tracks)
NORTH_SOUTH = ("M5", 0.012, 0.048)
WEST_EAST = ("M4", 0.012, 0.048)
PIN_WIDTH = 0.024
PIN_LENGTH = 0.192
LONG_EDGE_STEP = 4
CLOCK_GAP = 2.0


def read_ports(netlist, top):
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")
    ports = []
    inside = False
    with open(netlist) as verilog:
        for line in verilog:
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule", line):
                break
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    if msb is None:
                        ports.append(name)
                    else:
                        step = 1 if int(msb) >= int(lsb) else -1
                        ports.extend(f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + step, step))
    if not ports:
        sys.exit(f"pins: no ports of {top} in {netlist}")
    return ports


def bus_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pick(ports, prefixes, taken):
    chosen = [p for p in ports if p not in taken and any(bus_order(p)[0].startswith(x) for x in prefixes)]
    chosen.sort(key=lambda p: (next(i for i, x in enumerate(prefixes) if bus_order(p)[0].startswith(x)), bus_order(p)))
    taken.update(chosen)
    return chosen


def on_track(value, offset, pitch):
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def spread(names, centre, step, offset, pitch):
    span = (len(names) - 1) * step
    first = on_track(centre - span / 2, offset, pitch)
    return [(name, round(first + i * step, 4)) for i, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="tdc")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    die_x0, die_y0, die_x1, die_y1 = plan["die"]
    centre_x = (plan["centre"][0] + plan["centre"][1]) / 2
    ports = read_ports(args.netlist, args.top)

    taken = set()
    clocks = pick(ports, ["core_clk", "cfg_clk", "core_rst_n"], taken)
    read_request = pick(ports, ["rdreq_"], taken)
    completion = pick(ports, ["cpl_"], taken)
    writeback = pick(ports, ["hwb_"], taken)
    scheduler = pick(ports, ["sreq_", "desc_", "txd_"], taken)
    configuration = pick(ports, ["cfg_in_", "cfg_rst_n", "cfg_out_"], taken)
    scan = pick(ports, ["scan_en", "scan_in", "scan_out"], taken)
    left = [p for p in ports if p not in taken]
    if left:
        sys.exit(f"pins: no edge for {', '.join(left[:8])}")
    if len(clocks) != 3:
        sys.exit("pins: core_clk, cfg_clk and core_rst_n are needed")

    # chains side by side on the east edge
    scan_in = sorted((p for p in scan if p.startswith("scan_in")), key=lambda p: bus_order(p)[1])
    scan_out = sorted((p for p in scan if p.startswith("scan_out")), key=lambda p: bus_order(p)[1])
    east = [p for p in scan if p == "scan_en"]
    for pair in zip(scan_in, scan_out):
        east.extend(pair)

    layer, offset, pitch = NORTH_SOUTH
    step = LONG_EDGE_STEP * pitch
    half = len(completion) // 2
    north_west = read_request + completion[:half]
    north_east = completion[half:] + writeback
    placed = []
    clock_places = spread(clocks, centre_x, 3 * step, offset, pitch)
    placed += [(n, layer, x, die_y1) for n, x in clock_places]
    start = clock_places[0][1] - CLOCK_GAP
    placed += [(n, layer, on_track(start - i * step, offset, pitch), die_y1) for i, n in enumerate(reversed(north_west))]
    start = clock_places[-1][1] + CLOCK_GAP
    placed += [(n, layer, on_track(start + i * step, offset, pitch), die_y1) for i, n in enumerate(north_east)]
    placed += [(n, layer, x, die_y0) for n, x in spread(scheduler, centre_x, step, offset, pitch)]

    layer, offset, pitch = WEST_EAST
    for names, x in ((configuration, die_x0), (east, die_x1)):
        height = die_y1 - die_y0
        side_step = max(pitch, int(0.9 * height / len(names) / pitch) * pitch)
        placed += [(n, layer, x, y) for n, y in spread(names, height / 2, side_step, offset, pitch)]

    for name, layer, x, y in placed:
        if not (die_x0 < x < die_x1 or x in (die_x0, die_x1)) or not (die_y0 <= y <= die_y1):
            sys.exit(f"pins: {name} falls off the die")
    inset = PIN_LENGTH / 2
    with open(args.tcl, "w") as out:
        for name, layer, x, y in placed:
            if layer == NORTH_SOUTH[0]:
                y = round(y + inset if y == die_y0 else y - inset, 4)
                size = f"{PIN_WIDTH} {PIN_LENGTH}"
            else:
                x = round(x + inset if x == die_x0 else x - inset, 4)
                size = f"{PIN_LENGTH} {PIN_WIDTH}"
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -pin_size {{{size}}}\n")


if __name__ == "__main__":
    main()
