#!/usr/bin/env python3
"""Hold a placed tdc layout and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import json
import os
import re
import sys

ASPECT = 4.0
ASPECT_TOLERANCE = 0.05
STARTING_UTILIZATION = 0.50
STARTING_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.65
CHANNEL_UM = 18.0
CHANNEL_TOLERANCE_UM = 0.6
PLAN_TOLERANCE_UM = 0.3
CHAINS = 12
CHAIN_SPREAD = 0.10
BUFFER_DEPTH = 64
RESERVED_TRACK_STEP = 4
SIGNAL_TOP_LAYER = "M7"
CLOCK_LAYERS = ("M6", "M7")
BANK = "fakeram_256x128"
CONTEXT = "fakeram7_128x64"
UPRIGHT = ("N", "FN")
SIDES = {
    "north": ("cpl_", "rdreq_", "hwb_", "core_clk", "cfg_clk", "core_rst_n"),
    "south": ("sreq_", "desc_", "txd_"),
    "west": ("cfg_in_", "cfg_out_", "cfg_rst_n"),
    "east": ("scan_",),
}
MID_NORTH = ("core_clk", "cfg_clk", "core_rst_n")
TAP_MASTERS = ("TAPCELL_",)
BUFFER_MASTERS = ("BUFx", "HB1x", "HB2x", "HB3x", "HB4x")
INVERTER_MASTERS = ("INVx", "CKINVDCx")
LOCKUP_MASTERS = ("DLLx",)
SCAN_MASTERS = ("SDFH", "SDFL")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|\.)first_q(\[\d+\])?\$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES) \d+ ;\n(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in parts:
            raise SystemExit(f"placed_design: {path} has no {name} section")

    components = {}
    for record in parts["COMPONENTS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for record in parts["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", record, re.S)
        if not match or "+ SPECIAL" in match.group(3):
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[unescape(name)] = {
            "net": unescape(net),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    nets = {}
    for record in parts["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in connections]

    blockages = []
    for record in parts.get("BLOCKAGES", "").split(";"):
        match = re.match(r"\s*-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
        if match:
            blockages.append((match.group(1), *[int(v) / units for v in match.groups()[1:]]))

    tracks = {}
    for match in re.finditer(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault(match.group(4), (int(match.group(1)) / units, int(match.group(2)), int(match.group(3)) / units))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages, "tracks": tracks}


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def starts(name, prefixes):
    return any(name.startswith(prefix) for prefix in prefixes)


def check_outline(design, plan, report):
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.item("outline/aspect", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {aspect:.3f} against {ASPECT}")
    report.item("outline/plan", all(abs(a - b) < 1e-3 for a, b in zip(design["die"], plan["die"])),
                f"die {design['die']} against the plan's {plan['die']}")


def check_utilization(design, plan, sizes, report):
    starting = plan["utilization"]
    report.item("utilization/starting", abs(starting - STARTING_UTILIZATION) <= STARTING_TOLERANCE,
                f"{100 * starting:.1f}% of the core at the floorplan, against {100 * STARTING_UTILIZATION:.0f}%")
    cx0, cy0, cx1, cy1 = plan["core"]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values() if c["master"] in sizes)
    placed = area / ((cx1 - cx0) * (cy1 - cy0))
    report.item("utilization/placed", placed <= PLACED_UTILIZATION_MAX,
                f"{100 * placed:.1f}% of the core with taps and macros, at most {100 * PLACED_UTILIZATION_MAX:.0f}%")


def check_macros(design, plan, sizes, report):
    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"] in (BANK, CONTEXT)}
    banks = {}
    for name, component in macros.items():
        index = re.search(r"(\d+)[^0-9]*$", name)
        kind = "bank" if component["master"] == BANK else "context"
        banks[(kind, int(index.group(1)) if index else -1)] = (name, component)
    expected = [("bank", i) for i in range(8)] + [("context", i) for i in range(2)]
    report.item("macros/count", sorted(banks) == expected, f"{len(macros)} macros: {', '.join(sorted(macros))}")

    upright = [name for name, c in macros.items() if c["orient"] not in UPRIGHT]
    report.item("macros/upright", not upright, f"turned or upside down: {', '.join(upright) or 'none'}")

    facing = []
    for index in range(8):
        if ("bank", index) in banks:
            name, component = banks[("bank", index)]
            wanted = "FN" if index < 4 else "N"
            if component["orient"] != wanted:
                facing.append(f"{name} {component['orient']} (wants {wanted})")
    report.item("macros/pins_face_channel", not facing, f"banks 0 to 3 mirrored, 4 to 7 unmirrored; wrong: {', '.join(facing) or 'none'}")

    channels = []
    for index in range(4):
        if ("bank", index) in banks and ("bank", index + 4) in banks:
            left = footprint(banks[("bank", index)][1], sizes)
            right = footprint(banks[("bank", index + 4)][1], sizes)
            gap = right[0] - left[2]
            ok = abs(gap - CHANNEL_UM) <= CHANNEL_TOLERANCE_UM and abs(left[1] - right[1]) < 1e-3
            channels.append((ok, f"banks {index} and {index + 4}: {gap:.3f} um"))
    report.item("macros/pairs", len(channels) == 4 and all(ok for ok, _ in channels),
                f"channels of {CHANNEL_UM} um: {'; '.join(text for _, text in channels)}")

    moved = []
    for master, kind in ((BANK, "bank"), (CONTEXT, "context")):
        for index, (x, y, orient) in plan["macros"].get(master, {}).items():
            key = (kind, int(index))
            if key not in banks:
                continue
            name, component = banks[key]
            if abs(component["x"] - x) > PLAN_TOLERANCE_UM or abs(component["y"] - y) > PLAN_TOLERANCE_UM:
                moved.append(f"{name} at ({component['x']}, {component['y']}), plan ({x}, {y})")
    report.item("macros/plan", not moved, f"away from the plan: {'; '.join(moved) or 'none'}")

    cx0, cy0, cx1, cy1 = plan["core"]
    boxes = {name: footprint(c, sizes) for name, c in macros.items()}
    outside = [f"{name} {tuple(round(v, 3) for v in b)}" for name, b in boxes.items()
               if b[0] < cx0 - 1e-6 or b[1] < cy0 - 1e-6 or b[2] > cx1 + 1e-6 or b[3] > cy1 + 1e-6]
    report.item("macros/inside_core", not outside, f"outside the core {tuple(plan['core'])}: {', '.join(outside) or 'none'}")
    return boxes


def check_keepouts(design, plan, sizes, boxes, report):
    halo = plan["macro_halo"]
    zones = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in boxes.items()}
    intruders = []
    unplaced = []
    for name, component in design["components"].items():
        if component["master"] in (BANK, CONTEXT):
            continue
        if not component["placed"]:
            unplaced.append(name)
            continue
        if component["master"] not in sizes:
            continue
        box = footprint(component, sizes)
        for macro, zone in zones.items():
            if overlap(box, zone):
                intruders.append(f"{name} in the halo of {macro}")
    report.item("keepouts/unplaced", not unplaced, f"{len(unplaced)} cells without a place {unplaced[:3]}")
    report.item("keepouts/halo", not intruders, f"{len(intruders)} cells inside a {halo} um macro halo {intruders[:3]}")


def check_pins(design, plan, report):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    missing = []
    for name, pin in sorted(design["pins"].items()):
        side = next((s for s, prefixes in SIDES.items() if starts(name, prefixes)), None)
        if side is None:
            wrong.append(f"{name} has no side")
            continue
        if pin["x"] is None:
            missing.append(name)
            continue
        on = {"north": abs(pin["y"] - y1) < 1.0, "south": abs(pin["y"] - y0) < 1.0,
              "west": abs(pin["x"] - x0) < 1.0, "east": abs(pin["x"] - x1) < 1.0}[side]
        if not on:
            wrong.append(f"{name} at ({pin['x']}, {pin['y']}) is off the {side} edge")
    report.item("pins/placed", not missing, f"{len(missing)} ports without a pin {missing[:3]}")
    report.item("pins/sides", not wrong, f"{len(wrong)} misplaced {wrong[:3]}")

    left, right = plan["centre"]
    off_centre = [f"{name} at x {design['pins'][name]['x']}" for name in MID_NORTH
                  if name in design["pins"] and design["pins"][name]["x"] is not None
                  and not left <= design["pins"][name]["x"] <= right]
    absent = [name for name in MID_NORTH if name not in design["pins"]]
    report.item("pins/mid_north", not off_centre and not absent,
                f"clock and core reset pins between x {left} and {right}; off: {', '.join(off_centre + absent) or 'none'}")

    order = [f"M{i}" for i in range(1, 10)]
    high = [name for name, pin in design["pins"].items()
            if pin["layer"] in order and order.index(pin["layer"]) > order.index(SIGNAL_TOP_LAYER)]
    report.item("pins/layers", not high, f"signal pins above {SIGNAL_TOP_LAYER}: {', '.join(high[:3]) or 'none'}")


def driver_map(design):
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net
    return pins_of


def next_in_chain(net, design, pins_of, depth=0):
    found = []
    components = design["components"]
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if pin.startswith("scan_out["):
                found.append(("port", pin))
            continue
        master = components.get(inst, {}).get("master", "")
        if starts(master, SCAN_MASTERS) and pin == "SI":
            found.append(("flop", inst))
        elif starts(master, LOCKUP_MASTERS) and pin == "D":
            found.append(("lockup", inst))
        elif starts(master, BUFFER_MASTERS + INVERTER_MASTERS) and pin == "A" and depth < BUFFER_DEPTH:
            output = pins_of.get(inst, {}).get("Y")
            if output:
                found.extend(next_in_chain(output, design, pins_of, depth + 1))
    return found


def check_chains(design, report):
    pins_of = driver_map(design)
    components = design["components"]
    scan_flops = {name for name, c in components.items() if starts(c["master"], SCAN_MASTERS)}
    chains = {}
    problems = []
    seen = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            problems.append(f"no port {port}")
            continue
        net = design["pins"][port]["net"]
        flops = []
        end = None
        for _ in range(len(components) + 1):
            step = next_in_chain(net, design, pins_of)
            if len(step) != 1:
                problems.append(f"chain {index} after {flops[-1] if flops else port}: {len(step)} next elements")
                break
            kind, name = step[0]
            if kind == "port":
                end = name
                break
            if name in seen:
                problems.append(f"chain {index} meets {name} twice")
                break
            seen.add(name)
            if kind == "flop":
                flops.append(name)
                net = pins_of.get(name, {}).get("QN")
            else:
                net = pins_of.get(name, {}).get("Q")
            if net is None:
                problems.append(f"chain {index} stops at {name}, whose output is open")
                break
        if end is not None and end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        chains[index] = flops
        if flops and SYNCHRONIZER_FIRST_STAGE.search(flops[-1]):
            problems.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")

    lengths = [len(flops) for flops in chains.values()]
    report.item("scan/count", len(chains) == CHAINS and not problems,
                f"{len(chains)} chains traced; {'; '.join(problems[:4]) or 'every chain runs from scan_in to scan_out'}")
    off_chain = scan_flops - seen
    report.item("scan/full", not off_chain, f"{len(scan_flops)} scan flops, {len(off_chain)} on no chain {sorted(off_chain)[:3]}")
    plain = [name for name, c in components.items() if re.match(r"^DFF", c["master"])]
    report.item("scan/no_plain_flops", not plain, f"{len(plain)} flops without scan {plain[:3]}")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.item("scan/balance", spread <= CHAIN_SPREAD,
                    f"lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f}% apart, at most {100 * CHAIN_SPREAD:.0f}%")
    else:
        report.item("scan/balance", False, f"lengths {lengths}")

    # scan_en through its buffer tree, inverter pairs included
    polarity = {}
    frontier = [(design["pins"]["scan_en"]["net"], 0)] if "scan_en" in design["pins"] else []
    while frontier:
        net, inverted = frontier.pop()
        if net in polarity:
            continue
        polarity[net] = inverted
        for inst, pin in design["nets"].get(net, []):
            master = components.get(inst, {}).get("master", "")
            if pin == "A" and starts(master, BUFFER_MASTERS + INVERTER_MASTERS):
                output = pins_of.get(inst, {}).get("Y")
                if output:
                    frontier.append((output, inverted ^ starts(master, INVERTER_MASTERS)))
    loose = [name for name in scan_flops if polarity.get(pins_of.get(name, {}).get("SE")) != 0]
    report.item("scan/enable", bool(polarity) and not loose, f"{len(loose)} scan flops whose SE is not scan_en {sorted(loose)[:3]}")


def check_routing_layers(design, settings, report):
    grid = design["tracks"].get("M7")
    if grid is None:
        report.item("layers/reserved_tracks", False, "the DEF has no M7 tracks")
    else:
        origin, count, pitch = grid
        x0, y0, x1, y1 = design["die"]
        first = origin + max(0, -(-(x0 - origin) // pitch)) * pitch
        wanted = []
        x = first
        while x <= x1 + 1e-9:
            wanted.append(round(x, 4))
            x += RESERVED_TRACK_STEP * pitch
        blocked = sorted(round((b[1] + b[3]) / 2, 4) for b in design["blockages"]
                         if b[0] == "M7" and b[2] <= y0 + 1e-6 and b[4] >= y1 - 1e-6)
        missing = sorted(set(wanted) - set(blocked))
        extra = sorted(set(blocked) - set(wanted))
        report.item("layers/reserved_tracks", bool(wanted) and not missing and not extra,
                    f"{len(wanted)} reserved M7 tracks, {len(blocked)} blocked over the die's height; missing {missing[:3]}, extra {extra[:3]}")

    commands = []
    for path in settings:
        with open(path) as handle:
            commands += re.findall(r"^\s*set_routing_layers\s+(.*)$", handle.read(), re.M)
    signal = [re.search(r"-signal\s+(\S+)", c) for c in commands]
    clock = [re.search(r"-clock\s+(\S+)", c) for c in commands]
    signal = [m.group(1) for m in signal if m]
    clock = [m.group(1) for m in clock if m]
    signal_ok = bool(signal) and all(layers.split("-")[-1] == SIGNAL_TOP_LAYER for layers in signal)
    clock_ok = bool(clock) and all(tuple(layers.split("-")) == CLOCK_LAYERS for layers in clock)
    report.item("layers/signal", signal_ok, f"signal layers {signal or 'not set'}, top {SIGNAL_TOP_LAYER}")
    report.item("layers/clock", clock_ok, f"clock layers {clock or 'not set'}, wanted {'-'.join(CLOCK_LAYERS)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(lef_dir, f"{BANK}.lef"), os.path.join(lef_dir, f"{CONTEXT}.lef")]
    sizes = read_lef_sizes(lefs)
    with open(args.plan) as handle:
        plan = json.load(handle)
    design = read_def(args.def_file)

    unknown = sorted({c["master"] for c in design["components"].values()} - set(sizes))
    report = Report()
    report.item("views", not unknown, f"masters without a LEF size: {', '.join(unknown[:5]) or 'none'}")
    check_outline(design, plan, report)
    check_utilization(design, plan, sizes, report)
    boxes = check_macros(design, plan, sizes, report)
    check_keepouts(design, plan, sizes, boxes, report)
    check_pins(design, plan, report)
    check_chains(design, report)
    check_routing_layers(design, args.settings, report)

    print(f"placed_design: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
