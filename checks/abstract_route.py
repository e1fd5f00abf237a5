#!/usr/bin/env python3
"""Route nets across a wrapper that places the block by its LEF abstract, and check that they cross
the block on the reserved M7 tracks only."""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_reserved_tracks import PLATFORM, RESERVED_EVERY, layer_rule, read_macro, track_offset  # noqa: E402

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


def route(case, nets, args, geometry):
    work = os.path.abspath(args.work)
    plan = os.path.join(work, f"{case}.nets")
    with open(plan, "w") as handle:
        for name, x in nets:
            handle.write(f"{name} {x} {x}\n")
    environment = dict(os.environ, THREADS=str(args.threads), ROUTE_TECH_LEF=args.tech_lef,
                       ROUTE_CELL_LEF=" ".join(args.cell_lef), ROUTE_LEF=os.path.abspath(args.lef),
                       ROUTE_MACRO=geometry["macro"], ROUTE_MARGIN=str(args.margin), ROUTE_TRACKS=args.tracks,
                       ROUTE_PIN_LAYER=LAYER, ROUTE_PIN_LENGTH=str(args.pin_length), ROUTE_NETS=plan,
                       ROUTE_LAYERS=f"{LAYER}-{args.upper_layer}", ROUTE_ITERATIONS=str(args.iterations),
                       ROUTE_DRC=os.path.join(work, f"{case}.drc"), ROUTE_REPORT=os.path.join(work, f"{case}.txt"))
    for stale in (environment["ROUTE_DRC"], environment["ROUTE_REPORT"]):
        if os.path.exists(stale):
            os.remove(stale)
    log = os.path.join(work, f"{case}.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run([*args.router.split(), "-exit", SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, cwd=work, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{case} route did not end within {args.timeout} s (log {log})")
    if status != 0:
        fail(f"{case} route ended with status {status} (log {log})")
    return read_route(environment["ROUTE_REPORT"]), read_violations(environment["ROUTE_DRC"])


def crossings(net, block, wires):
    """Shapes over the block, each with the reserved wire that holds it or None."""
    result = []
    for layer, x0, y0, x1, y1 in net["shapes"]:
        if x0 >= block[2] or x1 <= block[0] or y0 >= block[3] or y1 <= block[1]:
            continue
        held = None
        if layer == LAYER:
            for index, (low, high) in enumerate(wires):
                if low <= x0 and x1 <= high:
                    held = index
                    break
        result.append((layer, x0, y0, x1, y1, held))
    return result


def spans_block(shapes, block):
    """Whether the net's M7 metal over the block reaches from its south edge to its north edge."""
    reach = block[1]
    for layer, x0, y0, x1, y1, _ in sorted(shapes, key=lambda shape: shape[2]):
        if layer == LAYER and y0 <= reach:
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
    parser.add_argument("--margin", type=float, default=0.5, help="um of the wrapper north and south of the block")
    parser.add_argument("--pin-length", type=float, default=0.2)
    parser.add_argument("--reserved-nets", type=int, default=32)
    parser.add_argument("--off-track-groups", type=int, default=8, help="groups of three nets between reserved tracks")
    parser.add_argument("--upper-layer", default="M8", help="layer that the global route may use beside M7")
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

    # reserved tracks of the block, the wrapper's die starting at the block's west edge
    rule = layer_rule(args.tech_lef, LAYER)
    offset, pitch = track_offset(args.tracks, LAYER)
    macro, (width, _), _ = read_macro(args.lef, LAYER)
    count = 0
    while offset + count * RESERVED_EVERY * pitch - rule["WIDTH"] / 2 < width - 1e-9:
        count += 1
    if count < 4 or args.reserved_nets < 2 or args.off_track_groups < 2:
        fail(f"{count} reserved tracks cannot carry the nets asked for")
    geometry = {"macro": macro}

    def centre(track):
        return round((offset + track * pitch) * 1000)

    # The wrapper's die edge is the block's, and on a small die the router left a pin on track 0
    # there unreached, so the reserved nets start one track in.
    reserved = [RESERVED_EVERY * (1 + round(index * (count - 3) / (args.reserved_nets - 1))) for index in range(args.reserved_nets)]
    groups = [round(index * (count - 2) / (args.off_track_groups - 1)) for index in range(args.off_track_groups)]
    off_track = [RESERVED_EVERY * group + shift for group in groups for shift in (1, 2, 3)]
    cases = {
        "reserved": [(f"reserved_{track}", centre(track)) for track in reserved],
        "off_track": [(f"off_track_{track}", centre(track)) for track in off_track],
    }

    misses = []
    for case, nets in cases.items():
        (dbu, block, routed), violations = route(case, nets, args, geometry)
        if dbu != 1000:
            fail(f"{case} route is in {dbu} units a micron, not 1000")
        half = round(rule["WIDTH"] * dbu / 2)
        wires = [(centre(RESERVED_EVERY * index) - half, centre(RESERVED_EVERY * index) + half) for index in range(count)]
        by_net = Counter(name for violation in violations for name in violation["nets"])
        layers = Counter(violation["layer"] for violation in violations)
        missing = sorted(set(name for name, _ in nets) - set(routed))
        if missing:
            fail(f"{case} route reports no word on {len(missing)} nets, among them {missing[0]}")
        unrouted = [name for name, net in routed.items() if not net["routed"]]
        across, off, above = 0, [], []
        clean_crossings = []
        for name, net in routed.items():
            over = crossings(net, block, wires)
            off += [(name, shape) for shape in over if shape[0] == LAYER and shape[5] is None]
            above += [(name, shape) for shape in over if shape[0] != LAYER]
            crosses = spans_block(over, block)
            across += crosses
            if crosses and not by_net[name]:
                clean_crossings.append((name, over))
        print(f"{case}: {len(nets)} nets, {len(nets) - len(unrouted)} routed, {across} across the block, "
              f"{len(violations)} violations ({', '.join(f'{n} on {layer}' for layer, n in sorted(layers.items())) or 'none'}), "
              f"{len(off)} {LAYER} shapes over the block off the reserved wires, {len(above)} on other layers")

        if case == "reserved":
            # every net crosses on its reserved wire, and the route closes
            if violations:
                misses.append(f"reserved: {len(violations)} violations, first {violations[0]['type']} on "
                              f"{violations[0]['layer']} ({', '.join(sorted(violations[0]['nets'])) or 'no net'})")
            for name in unrouted:
                misses.append(f"reserved: net {name} is not routed")
            for name, net in routed.items():
                if net["routed"] and not spans_block(crossings(net, block, wires), block):
                    misses.append(f"reserved: net {name} does not cross the block on {LAYER}")
            for name, shape in off + above:
                misses.append(f"reserved: net {name} has {shape[0]} over the block at x {shape[1] / dbu:.3f} to "
                              f"{shape[3] / dbu:.3f} um, off the reserved wires")
        else:
            # every net is held off the block: unrouted, or crossing only with violations
            for name, over in clean_crossings:
                spot = next((shape for shape in over if shape[5] is None), over[0])
                track = round((spot[1] + spot[3]) / 2 / dbu / pitch - offset / pitch)
                misses.append(f"off_track: net {name} crosses the block on {spot[0]} track {track} "
                              f"(x {(spot[1] + spot[3]) / 2 / dbu:.3f} um) with no violation")
            held = len(nets) - len(clean_crossings)
            print(f"off_track: {held} of {len(nets)} nets held off the block ({len(unrouted)} unrouted, "
                  f"{sum(1 for name, _ in nets if by_net[name])} with violations)")

    for reason in misses[:40]:
        print(f"miss: {reason}")
    if misses:
        fail(f"{len(misses)} misses")
    print(f"PASS abstract_route: {len(cases['reserved'])} nets cross the block on reserved {LAYER} tracks with no "
          f"violation, and none of {len(cases['off_track'])} nets between reserved tracks crosses it cleanly")


if __name__ == "__main__":
    main()
