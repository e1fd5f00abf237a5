#!/usr/bin/env python3
"""Route nets across a wrapper that places the block by its LEF abstract, with every routing layer up to the
block's top, and check that they cross the block on the reserved M7 tracks only and reach every signal pin."""
import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_reserved_tracks import (PLATFORM, RESERVED_EVERY, read_macro, reserved_tracks,  # noqa: E402
                                 routing_layers, track_offset)

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "abstract_route.tcl")
LAYER = "M7"


def fail(message):
    sys.exit(f"FAIL abstract_route: {message}")


def read_route(path):
    """Wire shapes by net from the wrapper's report; a report cut short is refused."""
    if not os.path.isfile(path):
        fail(f"no route report {path}")
    dbu, block, nets, ended = None, None, {}, False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DBU" and len(words) == 2:
                dbu = int(words[1])
            elif words[0] == "BLOCK" and len(words) == 5:
                block = tuple(map(int, words[1:]))
            elif words[0] == "NET" and len(words) == 3 and words[2] in ("routed", "unrouted"):
                nets[words[1]] = {"routed": words[2] == "routed", "shapes": []}
            elif words[0] == "SHAPE" and len(words) == 7 and words[1] in nets:
                nets[words[1]]["shapes"].append((words[2], *map(int, words[3:])))
            elif words == ["END"]:
                ended = True
            else:
                fail(f"unreadable line {path}:{number}")
    if dbu is None or block is None or not ended:
        fail(f"route report {path} is incomplete")
    return dbu, block, nets


def read_violations(path):
    """Violations left by the router, with the nets that each one names."""
    if not os.path.isfile(path):
        fail(f"no violation report {path}")
    violations = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                violations.append({"type": text.split(":", 1)[1].strip(), "nets": set(), "layer": None})
            elif text.startswith("srcs:") and violations:
                violations[-1]["nets"] = {source[4:] for source in text.split()[1:] if source.startswith("net:")}
            elif text.startswith("bbox =") and violations:
                match = re.search(r"on Layer (\S+)$", text)
                if not match:
                    fail(f"unreadable line {path}:{number}")
                violations[-1]["layer"] = match.group(1)
            else:
                fail(f"unreadable line {path}:{number}")
    return violations


def route(case, wrapper, args, layers):
    work = os.path.abspath(args.work)
    plan = os.path.join(work, f"{case}.nets")
    with open(plan, "w") as handle:
        for name, terminals in wrapper["nets"]:
            handle.write(f"net {name}\n")
            for terminal in terminals:
                handle.write(" ".join(map(str, terminal)) + "\n")
    blockages = ""
    if wrapper.get("blockages"):
        blockages = os.path.join(work, f"{case}.blockages")
        with open(blockages, "w") as handle:
            for blockage in wrapper["blockages"]:
                handle.write(" ".join(map(str, blockage)) + "\n")
    environment = dict(os.environ, THREADS=str(args.threads), ROUTE_TECH_LEF=args.tech_lef,
                       ROUTE_CELL_LEF=" ".join(args.cell_lef), ROUTE_LEF=os.path.abspath(args.lef),
                       ROUTE_MACRO=wrapper["macro"], ROUTE_DIE=" ".join(map(str, wrapper["die"])),
                       ROUTE_ORIGIN=" ".join(map(str, wrapper["origin"])), ROUTE_TRACKS=args.tracks,
                       ROUTE_NETS=plan, ROUTE_BLOCKAGES=blockages, ROUTE_LAYERS=f"{layers[0]}-{layers[-1]}",
                       ROUTE_ITERATIONS=str(args.iterations), ROUTE_DRC=os.path.join(work, f"{case}.drc"),
                       ROUTE_REPORT=os.path.join(work, f"{case}.txt"))
    for stale in (environment["ROUTE_DRC"], environment["ROUTE_REPORT"]):
        if os.path.exists(stale):
            os.remove(stale)
    log = os.path.join(work, f"{case}.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([*args.router.split(), "-exit", SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, cwd=work, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{case} route did not end within {args.timeout} s (log {log})")
    if status != 0:
        shut = re.findall(r"No access point for u_block/(\S+)", open(log).read())
        if shut:
            fail(f"{case} route found no access to the block's pin {shut[0]} (log {log})")
        fail(f"{case} route ended with status {status} (log {log})")
    return read_route(environment["ROUTE_REPORT"]), read_violations(environment["ROUTE_DRC"]), time.monotonic() - start


def over_block(net, block):
    return [shape for shape in net["shapes"]
            if shape[1] < block[2] and shape[3] > block[0] and shape[2] < block[3] and shape[4] > block[1]]


def spans_block(shapes, block):
    """Whether the shapes over the block reach from its south edge to its north edge, on any layer."""
    reach = block[1]
    for _, x0, y0, x1, y1 in sorted(shapes, key=lambda shape: shape[2]):
        if y0 <= reach:
            reach = max(reach, y1)
    return reach >= block[3]


def main():
    lef_dir = os.path.join(PLATFORM, "lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--router", required=True, help="command of the place-and-route shell")
    parser.add_argument("--work", required=True, help="folder for the wrappers' reports and logs")
    parser.add_argument("--tech-lef", default=os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    parser.add_argument("--cell-lef", nargs="+", default=[os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef")])
    parser.add_argument("--tracks", default=os.path.join(PLATFORM, "openRoad", "make_tracks.tcl"))
    parser.add_argument("--margin", type=float, default=8.64,
                        help="um of the wrapper around the block, a whole number of every track pitch")
    parser.add_argument("--pin-length", type=float, default=0.2)
    parser.add_argument("--reserved-nets", type=int, default=32)
    parser.add_argument("--off-track-groups", type=int, default=8, help="groups of three nets between reserved tracks")
    parser.add_argument("--iterations", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each route")
    args = parser.parse_args()
    for path in (args.lef, args.tech_lef, args.tracks, *args.cell_lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if args.margin < args.pin_length:
        fail(f"a margin of {args.margin} um does not hold a pin of {args.pin_length} um")
    os.makedirs(args.work, exist_ok=True)

    # The block's tracks must fall on the wrapper's, whose grids start at its own die edge.
    margin = round(args.margin * 1000)
    pitches = {round(float(value) * 1000) for value in re.findall(r"-[xy]_pitch ([\d.]+)", open(args.tracks).read())}
    if not pitches or any(margin % pitch for pitch in pitches):
        fail(f"a margin of {args.margin} um is not a whole number of the track pitches {sorted(pitches)} nm")

    # every routing layer up to the abstract's supply pins
    rules = routing_layers(args.tech_lef)
    names = list(rules)
    macro, (width, height), shapes, uses = read_macro(args.lef)
    supply = [shape[0] for shape in shapes if shape[5].startswith("pin ") and uses[shape[5][4:]] in ("POWER", "GROUND")]
    if not supply or any(layer not in rules for layer in supply):
        fail(f"no supply pin on a routing layer in {args.lef}, so the block's top layer is not known")
    layers = names[:max(names.index(layer) for layer in supply) + 1]
    if LAYER not in layers:
        fail(f"{LAYER} is above the block's top layer {layers[-1]}")

    # reserved tracks of the block, counted as the abstract check counts them
    offset, pitch = track_offset(args.tracks, LAYER)
    wire = rules[LAYER]["WIDTH"]
    tracks = reserved_tracks(offset, pitch, wire, width)
    count = len(tracks)
    if count < 4 or args.reserved_nets < 2 or args.off_track_groups < 2:
        fail(f"{count} reserved tracks cannot carry the nets asked for")
    block_width, block_height = round(width * 1000), round(height * 1000)
    pin_width, pin_length = round(wire * 1000), round(args.pin_length * 1000)

    def centre(track):
        return round((offset + track * pitch) * 1000)

    def crossing_nets(tracks_used, prefix):
        top = block_height + 2 * margin
        nets = []
        for track in tracks_used:
            low, high = centre(track) - pin_width // 2, centre(track) + pin_width // 2
            nets.append((f"{prefix}_{track}", [("pin", LAYER, low, top - pin_length, high, top),
                                               ("pin", LAYER, low, 0, high, pin_length)]))
        return nets

    # The wrapper's die edge is the block's, and on a small die the router left a pin on track 0
    # there unreached, so the reserved nets start one track in.
    reserved = [RESERVED_EVERY * (1 + round(index * (count - 3) / (args.reserved_nets - 1))) for index in range(args.reserved_nets)]
    groups = [round(index * (count - 2) / (args.off_track_groups - 1)) for index in range(args.off_track_groups)]
    off_track = [RESERVED_EVERY * group + shift for group in groups for shift in (1, 2, 3)]
    crossing = {"macro": macro, "die": (block_width, block_height + 2 * margin), "origin": (0, margin)}

    # The off-track nets find every reserved track blocked, or they would change to a free one
    # beside the block and cross there.
    blockages = [(LAYER, centre(RESERVED_EVERY * index) - pin_width // 2, 0, centre(RESERVED_EVERY * index) + pin_width // 2,
                  block_height + 2 * margin) for index in range(count)]

    # one net from each signal pin straight out to the wrapper's edge, on the pin's layer
    pin_nets = []
    pin_boxes = {}
    edge_misses = []
    for layer, x0, y0, x1, y1, owner, number, _ in shapes:
        if not owner.startswith("pin ") or uses[owner[4:]] in ("POWER", "GROUND"):
            continue
        box = [round(value * 1000) for value in (x0, y0, x1, y1)]
        die = (block_width + 2 * margin, block_height + 2 * margin)
        if box[0] <= 0:
            outer = (0, box[1] + margin, pin_length, box[3] + margin)
        elif box[2] >= block_width:
            outer = (die[0] - pin_length, box[1] + margin, die[0], box[3] + margin)
        elif box[1] <= 0:
            outer = (box[0] + margin, 0, box[2] + margin, pin_length)
        elif box[3] >= block_height:
            outer = (box[0] + margin, die[1] - pin_length, box[2] + margin, die[1])
        else:
            edge_misses.append(f"pins: {owner} (line {number}) is not on the outline")
            continue
        pin_nets.append((f"pin_{len(pin_nets)}", [("block", owner[4:]), ("pin", layer, *outer)]))
        pin_boxes[pin_nets[-1][0]] = (layer, box[0] + margin, box[1] + margin, box[2] + margin, box[3] + margin)
    pin_names = {name: terminals[0][1] for name, terminals in pin_nets}
    if not pin_nets:
        fail(f"no signal pin in {args.lef}")

    cases = {
        "reserved": dict(crossing, nets=crossing_nets(reserved, "reserved")),
        "off_track": dict(crossing, nets=crossing_nets(off_track, "off_track"), blockages=blockages),
        "pins": {"macro": macro, "die": (block_width + 2 * margin, block_height + 2 * margin), "origin": (margin, margin),
                 "nets": pin_nets},
    }

    misses = list(edge_misses)
    for case, wrapper in cases.items():
        (dbu, block, routed), violations, seconds = route(case, wrapper, args, layers)
        if dbu != 1000:
            fail(f"{case} route is in {dbu} units a micron, not 1000")
        nets = wrapper["nets"]
        half = round(wire * dbu / 2)
        wires = [(block[0] + centre(RESERVED_EVERY * index) - half, block[0] + centre(RESERVED_EVERY * index) + half)
                 for index in range(count)]
        by_net = Counter(name for violation in violations for name in violation["nets"])
        layer_count = Counter(violation["layer"] for violation in violations)
        missing = sorted(set(name for name, _ in nets) - set(routed))
        if missing:
            fail(f"{case} route reports no word on {len(missing)} nets, among them {missing[0]}")
        unrouted = [name for name, net in routed.items() if not net["routed"]]
        over = {name: over_block(net, block) for name, net in routed.items()}
        across = [name for name in routed if routed[name]["routed"] and spans_block(over[name], block)]
        used = Counter(shape[0] for name in routed for shape in over[name])
        print(f"{case}: {len(nets)} nets, {len(nets) - len(unrouted)} routed, {len(across)} across the block, "
              f"{len(violations)} violations ({', '.join(f'{n} on {layer}' for layer, n in sorted(layer_count.items())) or 'none'}), "
              f"metal over the block on {', '.join(f'{layer} ({n})' for layer, n in sorted(used.items())) or 'no layer'}, "
              f"{seconds:.0f} s")

        if case == "reserved":
            # every net crosses on its own reserved wire alone, and the route closes
            if violations:
                misses.append(f"reserved: {len(violations)} violations, first {violations[0]['type']} on "
                              f"{violations[0]['layer']} ({', '.join(sorted(violations[0]['nets'])) or 'no net'})")
            for name in unrouted:
                misses.append(f"reserved: net {name} is not routed")
            for name, net in routed.items():
                own = wires[int(name.rsplit("_", 1)[1]) // RESERVED_EVERY]
                stray = [shape for shape in over[name] if shape[0] != LAYER or shape[1] < own[0] or shape[3] > own[1]]
                for layer, x0, _, x1, _ in stray[:3]:
                    misses.append(f"reserved: net {name} has {layer} over the block at x {(x0 - block[0]) / dbu:.3f} to "
                                  f"{(x1 - block[0]) / dbu:.3f} um, off its reserved wire")
                if net["routed"] and not spans_block([shape for shape in over[name] if shape not in stray], block):
                    misses.append(f"reserved: net {name} does not cross the block on its {LAYER} track")
        elif case == "off_track":
            # every net is held off the block: unrouted, or crossing only with violations
            clean = [name for name in across if not by_net[name]]
            for name in clean:
                spot = next((shape for shape in over[name] if shape[0] != LAYER), over[name][0])
                where = (spot[1] + spot[3]) / 2 - block[0]
                misses.append(f"off_track: net {name} crosses the block with no violation, on "
                              f"{', '.join(sorted({shape[0] for shape in over[name]}))} "
                              f"({spot[0]} at x {where / dbu:.3f} um)")
            print(f"off_track: {len(nets) - len(clean)} of {len(nets)} nets held off the block ({len(unrouted)} unrouted, "
                  f"{sum(1 for name, _ in nets if by_net[name])} with violations)")
        else:
            # every signal pin is reached cleanly from outside on its own layer
            for violation in violations[:10]:
                misses.append(f"pins: {violation['type']} on {violation['layer']} "
                              f"({', '.join(pin_names.get(name, name) for name in sorted(violation['nets'])) or 'no net'})")
            if len(violations) > 10:
                misses.append(f"pins: {len(violations) - 10} more violations")
            for name in unrouted:
                misses.append(f"pins: pin {pin_names[name]} is not reached")
            beyond = []
            for name, shapes_over in over.items():
                layer, x0, y0, x1, y1 = pin_boxes[name]
                if any(shape[0] != layer or max(shape[1], block[0]) < x0 or max(shape[2], block[1]) < y0
                       or min(shape[3], block[2]) > x1 or min(shape[4], block[3]) > y1 for shape in shapes_over):
                    beyond.append(name)
                    misses.append(f"pins: the route to pin {pin_names[name]} has metal over the block beyond the pin")
            reached = [name for name, _ in nets if routed[name]["routed"] and not by_net[name] and name not in beyond]
            print(f"pins: {len(reached)} of {len(nets)} signal pins reached from outside on their own layer with no violation")

    for reason in misses[:40]:
        print(f"miss: {reason}")
    if misses:
        fail(f"{len(misses)} misses")
    print(f"PASS abstract_route: on {layers[0]} to {layers[-1]}, {len(cases['reserved']['nets'])} nets cross the block "
          f"on their reserved {LAYER} tracks with no violation, none of {len(cases['off_track']['nets'])} nets between "
          f"reserved tracks crosses it cleanly, and all {len(pin_nets)} signal pins are reached")


if __name__ == "__main__":
    main()
