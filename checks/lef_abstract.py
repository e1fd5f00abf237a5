#!/usr/bin/env python3
"""Check a block's LEF abstract against the routed die, the pin plan and the netlist's ports."""
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_ports  # noqa: E402
from lef_reserved_tracks import PLATFORM, RESERVED_EVERY, layer_rule, track_offset  # noqa: E402

# the integration notes' edges, by port prefix
EDGES = (
    ("north", ("core_clk", "cfg_clk", "core_rst_n", "cpl_", "rdreq_", "hwb_")),
    ("south", ("sreq_", "desc_", "txd_")),
    ("west", ("cfg_in_", "cfg_out_", "cfg_rst_n")),
    ("east", ("scan_en", "scan_in", "scan_out")),
)
SUPPLY_LAYER = "M9"
STRAP_WIDTH = 0.8
STRAP_PITCH = 5.12
TOLERANCE = 0.0005


def fail(message):
    sys.exit(f"FAIL lef_abstract: {message}")


def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}}
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"] is not None:
                    fail(f"more than one macro in {path}")
                macro["name"] = words[1]
            elif key == "SIZE" and macro["name"]:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                pin = None
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and pin is not None:
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    x0, y0, x1, y1 = map(float, numbers)
                except ValueError:
                    fail(f"unreadable RECT at {path}:{number}")
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif key in ("POLYGON", "VIA") and pin is not None:
                fail(f"{key} in a pin at {path}:{number} is not read")
    if macro["name"] is None or macro["size"] is None or not macro["pins"]:
        fail(f"no macro with a SIZE and pins in {path}")
    return macro


def read_die(def_path):
    units = None
    with open(def_path) as def_file:
        for line in def_file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return tuple(int(value) / units for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    fail(f"no UNITS and rectangular DIEAREA in {def_path}")


def read_plan(pins_tcl):
    plan = {}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
    with open(pins_tcl) as tcl:
        for number, line in enumerate(tcl, 1):
            if not line.strip():
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"unreadable pin plan line {pins_tcl}:{number}")
            name, layer, x, y, width, height = match.groups()
            x, y, width, height = map(float, (x, y, width, height))
            plan[name] = (layer, x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    if not plan:
        fail(f"no pins in {pins_tcl}")
    return plan


def read_ports(netlist, top):
    ports = {}
    for direction, msb, lsb, name in netlist_ports.declarations(netlist, top):
        if msb is None:
            ports[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
    if not ports:
        fail(f"no ports of {top} in {netlist}")
    return ports


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touching = [name for name, hit in (("north", abs(y1 - die[3]) < TOLERANCE), ("south", abs(y0 - die[1]) < TOLERANCE),
                                       ("west", abs(x0 - die[0]) < TOLERANCE), ("east", abs(x1 - die[2]) < TOLERANCE)) if hit]
    return touching[0] if len(touching) == 1 else None


def planned_edge(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for edge, prefixes in EDGES:
        if any(base.startswith(prefix) for prefix in prefixes):
            return edge
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed block, for its die")
    parser.add_argument("--pins", required=True, help="the pin plan of the floorplan (place_pin lines)")
    parser.add_argument("--netlist", required=True, help="the routed netlist, for its ports")
    parser.add_argument("--top", default="tdc")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--tracks", default=os.path.join(PLATFORM, "openRoad", "make_tracks.tcl"))
    args = parser.parse_args()
    for path in (args.lef, args.def_file, args.pins, args.netlist, args.tech_lef, args.tracks):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    macro = read_lef(args.lef)
    die = read_die(args.def_file)
    plan = read_plan(args.pins)
    ports = read_ports(args.netlist, args.top)
    misses = []

    # outline
    width, height = macro["size"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    print(f"{macro['name']}: SIZE {width} x {height} um, die {die_width:.3f} x {die_height:.3f} um")
    if macro["name"] != args.top:
        misses.append(f"macro is {macro['name']}, not {args.top}")
    if abs(width - die_width) > TOLERANCE or abs(height - die_height) > TOLERANCE:
        misses.append(f"outline {width} x {height} um is not the die {die_width:.3f} x {die_height:.3f} um")

    # signal pins against the netlist, the plan and the edges of the integration notes
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"pin {name} is no port of the netlist")
    per_edge = Counter()
    for name, pin in sorted(signals.items()):
        if name not in ports:
            continue
        want = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]
        if pin["direction"] != want:
            misses.append(f"pin {name} is {pin['direction']}, the port is {want}")
        if len(pin["shapes"]) != 1:
            misses.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, *box = pin["shapes"][0]
        box = [box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1]]
        edge = edge_of(box, die)
        per_edge[(edge, layer)] += 1
        expected_edge = planned_edge(name)
        if name not in plan:
            misses.append(f"pin {name} is not in the pin plan")
        else:
            planned = plan[name]
            if layer != planned[0] or any(abs(a - b) > TOLERANCE for a, b in zip(box, planned[1:])):
                where = " ".join(f"{value:.3f}" for value in box)
                planned_where = " ".join(f"{value:.3f}" for value in planned[1:])
                misses.append(f"pin {name} on {layer} at {where} is not where the plan puts it ({planned[0]} at {planned_where})")
        if edge is None or edge != expected_edge:
            misses.append(f"pin {name} is on the {edge or 'no'} edge, not the {expected_edge or 'unknown'} edge")
    for (edge, layer), count in sorted(per_edge.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        print(f"  {edge or 'off edge':6} {layer}: {count} pins")

    # supply straps on M9, each midway between two reserved M7 tracks and one pitch from the next of its net
    offset = track_offset(args.tracks, "M7")[0]
    rule = layer_rule(args.tech_lef, "M7")
    step = RESERVED_EVERY * rule["PITCH"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use:
            misses.append(f"no {use} pin {net}")
            continue
        layers = Counter(shape[0] for shape in pin["shapes"])
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        print(f"  {net}: {len(pin['shapes'])} shapes on {', '.join(f'{k} ({v})' for k, v in layers.items())}, "
              f"x {centres[0]:.3f} to {centres[-1]:.3f} um" if centres else f"  {net}: no shapes")
        if set(layers) != {SUPPLY_LAYER}:
            misses.append(f"{net} has shapes on {', '.join(sorted(set(layers) - {SUPPLY_LAYER}))}")
        if not centres:
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if abs(x1 - x0 - STRAP_WIDTH) > TOLERANCE or y1 - y0 < 0.9 * height:
                misses.append(f"{net} strap at x {x0} is {x1 - x0:.3f} um wide and {y1 - y0:.3f} um long")
            middle = ((x0 + x1) / 2 - offset - step / 2) / step
            if abs(middle - round(middle)) * step > TOLERANCE:
                misses.append(f"{net} strap at x {x0} is not midway between two reserved M7 tracks")
        gaps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if gaps - {STRAP_PITCH}:
            misses.append(f"{net} straps are {sorted(gaps)} um apart, not {STRAP_PITCH}")

    for reason in misses[:40]:
        print(f"miss: {reason}")
    if misses:
        fail(f"{len(misses)} misses")
    print(f"PASS lef_abstract: outline is the die, {len(signals)} signal pins where the plan puts them, "
          f"VDD and VSS straps on {SUPPLY_LAYER}")


if __name__ == "__main__":
    main()
