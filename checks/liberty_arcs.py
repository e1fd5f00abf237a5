#!/usr/bin/env python3
"""Compare a block's Liberty timing models with the routed block's own timer, port by port and corner by corner."""
import argparse
import bisect
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_arcs.tcl")
INTERFACES = ("cpl_", "sreq_", "txd_", "cfg_in_", "rdreq_", "hwb_", "desc_", "cfg_out_", "scan_in", "scan_out")
TOLERANCE_PS = 2.0

# Ports that must have arcs to these clocks in a mode. Shift mode times scan_en against both clocks,
# and constraints that hold it leave it without arcs in the model and without paths in the timer alike.
EXPECTED = {"func": {}, "shift": {"scan_en": ("core_clk", "cfg_clk")}}


# liberty groups as (kind, arguments, attributes, children)
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+)', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty near offset {position}")
        position = match.end()
        if match.group(1) is not None:
            yield ("string", match.group(1))
        elif match.group(2):
            yield ("mark", match.group(2))
        elif match.group(3):
            yield ("word", match.group(3))


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    index = 0

    def take():
        nonlocal index
        index += 1
        return stream[index - 1]

    def group_body():
        attributes, children = {}, []
        while True:
            kind, value = take()
            if (kind, value) == ("mark", "}"):
                return attributes, children
            name = value
            kind, value = take()
            if value == ":":
                parts = []
                while True:
                    kind, value = take()
                    if value == ";":
                        break
                    parts.append(value)
                attributes[name] = " ".join(parts)
                continue
            if value != "(":
                raise ValueError(f"unexpected {value!r} after {name}")
            arguments = []
            while True:
                kind, value = take()
                if value == ")":
                    break
                if value != ",":
                    arguments.append(value)
            kind, value = take()
            if value == "{":
                child_attributes, grandchildren = group_body()
                children.append((name, arguments, child_attributes, grandchildren))
            else:
                attributes.setdefault(name, arguments)
                if value != ";":
                    index -= 1

    kind, name = take()
    take()
    arguments = []
    while True:
        kind, value = take()
        if value == ")":
            break
        arguments.append(value)
    take()
    attributes, children = group_body()
    return (name, arguments, attributes, children)


def numbers(argument):
    return [float(value) for value in argument.replace("\\", "").split(",") if value.strip()]


def lookup(table, templates, first, second=None):
    """Interpolate an NLDM table, or extrapolate from its last two points."""
    name, arguments, attributes, children = table
    template = templates.get(arguments[0], {}) if arguments else {}
    axes = [numbers(attributes[key][0]) if key in attributes else numbers(template[key][0])
            for key in ("index_1", "index_2") if key in attributes or key in template]
    rows = [numbers(row) for row in attributes["values"]]
    variables = [template.get("variable_1", ""), template.get("variable_2", "")]
    wanted = []
    for variable in variables[:len(axes)]:
        wanted.append(second if "capacitance" in variable else first)

    def along(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        spot = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return spot, spot + 1, (value - axis[spot]) / (axis[spot + 1] - axis[spot])

    if len(axes) == 1:
        low, high, share = along(axes[0], wanted[0])
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return values[low] + share * (values[high] - values[low])
    low, high, share = along(axes[0], wanted[0])
    left, right, part = along(axes[1], wanted[1])
    top = rows[low][left] + part * (rows[low][right] - rows[low][left])
    bottom = rows[high][left] + part * (rows[high][right] - rows[high][left])
    return top + share * (bottom - top)


def read_model(path):
    library = parse_liberty(path)
    if library[0] != "library":
        raise ValueError("no library group")
    unit = library[2].get("time_unit", "1ns").strip('"')
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ValueError(f"time unit {unit} is not read")
    load_unit = library[2].get("capacitive_load_unit")
    load_scale = 1.0 if load_unit and load_unit[1].lower() == "ff" else 1000.0
    templates = {arguments[0]: {**attributes} for name, arguments, attributes, children in library[3]
                 if name == "lu_table_template"}
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, not one")
    pins = {}

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1][0]] = child
            elif child[0] == "bus":
                collect(child)

    collect(cells[0])
    return pins, templates, scale, load_scale


def model_value(pin, templates, scale, load_scale, kind, clock, edge, delay, load):
    """The model's value of one arc at zero slews and the port's load, in ps, or None."""
    # a timer adds an output pin's own capacitance to the net it drives
    pin_load = float(pin[2].get("capacitance", 0.0)) * (1.0 if load_scale == 1.0 else 1000.0) if kind == "output" else 0.0
    wanted_types = {"setup": ("setup_rising",), "hold": ("hold_rising",),
                    "output": ("rising_edge",)}[kind]
    for name, arguments, attributes, children in pin[3]:
        if name != "timing" or attributes.get("timing_type") not in wanted_types:
            continue
        if attributes.get("related_pin", "").strip('"') != clock:
            continue
        # The model writes its early clock-to-output arcs as the groups that carry an sdf_cond.
        early = "sdf_cond" in attributes
        if kind == "output" and early != (delay == "min"):
            continue
        table_name = {"setup": f"{edge}_constraint", "hold": f"{edge}_constraint", "output": f"cell_{edge}"}[kind]
        for table in children:
            if table[0] == table_name:
                return lookup(table, templates, 0.0, (load + pin_load) / load_scale) * scale
    return None


def model_clocks(pin, kind, delay):
    """The clocks that the model has this kind of arc to."""
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "output": "rising_edge"}[kind]
    return {attributes.get("related_pin", "").strip('"') for name, arguments, attributes, children in pin[3]
            if name == "timing" and attributes.get("timing_type") == wanted
            and (kind != "output" or ("sdf_cond" in attributes) == (delay == "min"))}


def read_reports(path):
    ports = {}
    reports = {}
    insertion = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^PORT (\S+) (input|output) (clock|data)(?: (\S+))?$", text, re.M):
        name, direction, role, load = match.groups()
        ports[name] = (direction, role, float(load) if load else 0.0)
    for match in re.finditer(r"^INSERTION (\S+) (\S+) (\S+)$", text, re.M):
        insertion[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for match in re.finditer(r"^ARC (\S+) (rise|fall) (max|min) (derated|plain)\n(.*?)^END$", text, re.M | re.S):
        name, edge, delay, kind, body = match.groups()
        reports[(name, edge, delay, kind)] = body
    return ports, reports, insertion


def clock_tree(pin, templates, scale):
    """The model's earliest and latest clock insertion at zero slew, in ps."""
    found = {}
    for name, arguments, attributes, children in pin[3]:
        kind = attributes.get("timing_type")
        if name == "timing" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for table in children:
                if table[0] == "cell_rise":
                    found[kind[:3]] = lookup(table, templates, 0.0) * scale
    return found.get("min"), found.get("max")


def timer_value(body, direction, delay):
    """The arc that the model stands for, from one path report: (clock, value ps, through an SRAM, exception)."""
    if "No paths found" in body or "Startpoint:" not in body:
        return None
    through_sram = "(fakeram" in body
    group = re.search(r"^Path Group: (.+)$", body, re.M).group(1).strip()
    arrival = float(re.search(r"^\s+(-?[\d.]+)\s+data arrival time", body, re.M).group(1))
    if direction == "output":
        launch = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)", body, re.M)
        if not launch:
            return (group, None, through_sram, "exception")
        return (launch.group(3), arrival - float(launch.group(2)), through_sram, None)
    port = re.search(r"^.*?(-?[\d.]+)\s+[v^]\s+input external delay", body, re.M)
    port_time = float(port.group(1))
    tail = body[body.index("data arrival time"):]
    capture = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)", tail, re.M)
    required = float(re.search(r"^\s+(-?[\d.]+)\s+data required time", tail, re.M).group(1))
    if not capture:
        return (group, None, through_sram, "exception")
    uncertainty = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty", tail, re.M)
    required -= float(uncertainty.group(1)) if uncertainty else 0.0
    path = arrival - port_time
    edge_time = float(capture.group(2))
    if delay == "max":
        return (capture.group(3), path - (required - edge_time), through_sram, None)
    return (capture.group(3), (required - edge_time) - path, through_sram, None)


def timer_paths(body, direction, delay):
    """Every path of one report, one for each path group, so a port timed against two clocks gives two."""
    starts = [match.start() for match in re.finditer(r"^Startpoint:", body, re.M)]
    paths = [timer_value(body[start:end], direction, delay) for start, end in zip(starts, starts[1:] + [len(body)])]
    return [path for path in paths if path]


def run_timer(args, corner, work):
    stem = f"arcs_{corner}" if args.mode == "func" else f"arcs_{args.mode}_{corner}"
    report = os.path.join(work, f"{stem}.txt")
    log = os.path.join(work, f"{stem}.log")
    environment = dict(os.environ, ARCS_DB=args.db, ARCS_SDC=args.sdc, ARCS_CORNER=corner,
                       ARCS_SPEF=os.path.join(args.spef_dir, f"{args.cell}_{corner}.spef"), ARCS_REPORT=report,
                       THREADS=str(args.threads))
    with open(log, "w") as handle:
        status = subprocess.run([*args.router.split(), "-exit", SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment).returncode
    return status, report, log


def interface_of(name):
    return next((prefix for prefix in INTERFACES if name.startswith(prefix)), re.sub(r"\[\d+\]$", "", name))


def expectations(mode, extra):
    expected = {name: list(clocks) for name, clocks in EXPECTED[mode].items()}
    for item in extra:
        name, _, clocks = item.partition("=")
        if not name or not clocks:
            sys.exit(f"FAIL liberty_arcs: --expect {item} is not PORT=CLOCK[,CLOCK]")
        expected.setdefault(name, [])
        expected[name] += [clock for clock in clocks.split(",") if clock not in expected[name]]
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database (or a DEF)")
    parser.add_argument("--sdc", required=True, help="the constraints the views were written from")
    parser.add_argument("--views", required=True, help="folder of the models, CELL_CORNER.lib or CELL_MODE_CORNER.lib")
    parser.add_argument("--mode", choices=sorted(EXPECTED), default="func",
                        help="mode of the models; the functional ones carry no mode in their name")
    parser.add_argument("--spef-dir", help="folder of CELL_CORNER.spef, if not that of the models")
    parser.add_argument("--cell", default="tdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--expect", action="append", default=[], metavar="PORT=CLOCK[,CLOCK]",
                        help="a port that must have its arcs to these clocks, in the model and in the timer, "
                             "besides those of the mode")
    parser.add_argument("--router", required=True, help="command of the place-and-route shell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--per-interface", type=int, default=1, help="inputs and outputs of each interface in the table")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    args.spef_dir = args.spef_dir or args.views
    expected = expectations(args.mode, args.expect)
    model_stem = args.cell if args.mode == "func" else f"{args.cell}_{args.mode}"

    def library(corner):
        return f"{model_stem}_{corner}.lib"

    for path in [args.db, args.sdc] + [os.path.join(args.views, library(c)) for c in args.corners] + \
            [os.path.join(args.spef_dir, f"{args.cell}_{c}.spef") for c in args.corners]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL liberty_arcs: no file {path}")

    misses = []
    notes = []
    untimed = {}
    ratios = {}
    rows = []
    worst = {}
    by_corner = {}
    for corner in args.corners:
        try:
            pins, templates, scale, load_scale = read_model(os.path.join(args.views, library(corner)))
        except (ValueError, IndexError, KeyError) as error:
            sys.exit(f"FAIL liberty_arcs: {library(corner)} is not read ({error})")
        status, report, log = run_timer(args, corner, args.work)
        if status != 0:
            print(open(log).read()[-2000:])
            sys.exit(f"FAIL liberty_arcs: the {corner} timer session failed, see {log}")
        ports, reports, insertion = read_reports(report)
        if not ports:
            sys.exit(f"FAIL liberty_arcs: no ports in {report}")
        compared = 0
        timed_arcs = set()
        for name, (direction, role, load) in sorted(ports.items()):
            pin = pins.get(name)
            if pin is None:
                misses.append(f"{corner} {name}: no pin in the model")
                continue
            if role == "clock":
                if pin[2].get("clock") != "true":
                    misses.append(f"{corner} {name}: the clock port is no clock pin in the model")
                if name not in insertion:
                    misses.append(f"{corner} {name}: the timer found no register on this clock")
                    continue
                for side, model, value in zip(("min", "max"), clock_tree(pin, templates, scale), insertion[name]):
                    if model is None:
                        misses.append(f"{corner} {name}: no {side} clock tree path in the model")
                        continue
                    compared += 1
                    if abs(model - value) > TOLERANCE_PS:
                        misses.append(f"{corner} {name} insertion {side}: model {model:.1f} ps, timer {value:.1f} ps")
                    rows.append((name, corner, f"insertion {side}", name, model, value, model - value, False))
                continue
            kinds = ("setup", "hold") if direction == "input" else ("output",)
            for edge in ("rise", "fall"):
                for delay in ("max", "min"):
                    kind = kinds[0] if delay == "max" or direction == "output" else kinds[1]
                    pass_name = "plain" if direction == "output" else "derated"
                    body = reports.get((name, edge, delay, pass_name))
                    if body is None:
                        sys.exit(f"FAIL liberty_arcs: no {edge} {delay} report for {name} in {report}")
                    try:
                        timed = timer_paths(body, direction, delay)
                    except (AttributeError, ValueError) as error:
                        sys.exit(f"FAIL liberty_arcs: the {corner} report for {name} {edge} {delay} is not read ({error})")
                    arc = f"{kind} {edge}" if direction == "input" else f"{delay} {edge}"
                    modeled = model_clocks(pin, kind, delay)
                    if not timed:
                        if modeled:
                            notes.append(f"{corner} {name} {arc}: an arc in the model, no path in the timer")
                        else:
                            untimed.setdefault(name, set()).add(arc)
                        continue
                    seen = set()
                    for clock, value, through_sram, exception in timed:
                        if exception:
                            notes.append(f"{corner} {name} {arc}: bound by {clock} (a path exception), not compared")
                            continue
                        if clock in seen:
                            continue
                        seen.add(clock)
                        timed_arcs.add((name, arc, clock))
                        model = model_value(pin, templates, scale, load_scale, kind, clock, edge, delay, load)
                        if model is None:
                            misses.append(f"{corner} {name}: no {arc} arc to {clock} in the model, the timer has {value:.1f} ps")
                            continue
                        compared += 1
                        difference = model - value
                        key = (interface_of(name), corner)
                        if key not in worst or abs(difference) > abs(worst[key][0]):
                            worst[key] = (difference, name, arc, clock)
                        if corner not in by_corner or abs(difference) > abs(by_corner[corner][0]):
                            by_corner[corner] = (difference, name, arc, clock)
                        if abs(difference) > TOLERANCE_PS:
                            misses.append(f"{corner} {name} {arc}: model {model:.1f} ps, timer {value:.1f} ps, clock {clock}")
                        rows.append((name, corner, arc, clock, model, value, difference, through_sram))
                        if direction == "output":
                            derated = [path for path in timer_paths(reports[(name, edge, delay, "derated")], direction, delay)
                                       if path[0] == clock]
                            if derated and derated[0][1] and value:
                                ratios.setdefault(delay, []).append(derated[0][1] / value)
                    if seen:
                        for clock in sorted(modeled - seen):
                            notes.append(f"{corner} {name} {arc}: an arc to {clock} in the model, no path to it in the timer")
        if compared == 0:
            misses.append(f"{corner}: no arc compared")

        # expected arcs
        for name, clocks in sorted(expected.items()):
            if name not in ports or name not in pins:
                misses.append(f"{corner} {name}: an expected port, missing from the {'timer' if name not in ports else 'model'}")
                continue
            direction, role, load = ports[name]
            for clock in clocks:
                for edge in ("rise", "fall"):
                    for delay in ("max", "min"):
                        kind = ("setup" if delay == "max" else "hold") if direction == "input" else "output"
                        arc = f"{kind} {edge}" if direction == "input" else f"{delay} {edge}"
                        if (name, arc, clock) in timed_arcs:
                            continue
                        model = model_value(pins[name], templates, scale, load_scale, kind, clock, edge, delay, load)
                        found = "no arc in the model either" if model is None else f"the model has {model:.1f} ps"
                        misses.append(f"{corner} {name} {arc}: an expected arc to {clock}, no path in the timer, {found}")

    # the table: the first ports of each interface and the expected ports, then the worst of each interface and corner
    shown = {row[0] for row in rows if row[2].startswith("insertion")} | set(expected)
    for prefix in INTERFACES:
        for kinds in (("setup", "hold"), ("max", "min")):
            names = sorted({row[0] for row in rows if row[0].startswith(prefix) and row[2].startswith(kinds)},
                           key=lambda n: (len(n), n))
            shown.update(names[:args.per_interface])
    print(f"{'port':18} {'corner':6} {'arc':12} {'clock':9} {'model ps':>9} {'timer ps':>9} {'diff':>7}")
    for name, corner, arc, clock, model, value, difference, through_sram in sorted(
            (row for row in rows if row[0] in shown), key=lambda row: (interface_of(row[0]), row[0], row[1], row[2], row[3])):
        mark = "  estimate (SRAM typical view)" if through_sram else ""
        print(f"{name:18} {corner:6} {arc:12} {clock:9} {model:9.2f} {value:9.2f} {difference:7.2f}{mark}")
    print("worst difference by interface and corner:")
    for (prefix, corner), (difference, name, arc, clock) in sorted(worst.items()):
        print(f"  {prefix:9} {corner:3} {difference:7.2f} ps at {name} {arc} ({clock})")
    estimates = sorted({row[0] for row in rows if row[7]})
    if estimates:
        print(f"{len(estimates)} ports have arcs through an SRAM, estimates from its typical view: {', '.join(estimates[:8])}")
    silent = sorted(name for name, arcs in untimed.items() if len(arcs) == 4)
    if silent:
        print(f"untimed in the block and without arcs in the model: {', '.join(silent)}")
    partly = sorted(f"{name} ({', '.join(sorted(arcs))})" for name, arcs in untimed.items() if len(arcs) < 4)
    if partly:
        print(f"arcs untimed in the block and absent from the model: {', '.join(partly)}")
    for note in notes[:40]:
        print(f"note: {note}")
    if len(notes) > 40:
        print(f"note: {len(notes) - 40} more")
    for delay, values in sorted(ratios.items()):
        print(f"output {delay} delays with the constraints' derates: {sum(values) / len(values):.4f} times those without "
              f"({min(values):.4f} to {max(values):.4f})")
    for corner in args.corners:
        count = sum(1 for row in rows if row[1] == corner)
        if corner in by_corner:
            difference, name, arc, clock = by_corner[corner]
            print(f"{corner}: {count} arcs, largest difference {difference:.2f} ps at {name} {arc} ({clock})")
    print(f"{len(rows)} {args.mode} arcs compared at {', '.join(args.corners)}, allowed difference {TOLERANCE_PS:.0f} ps; "
          f"output delays against the timer without on-chip derates")
    for reason in misses[:40]:
        print(f"miss: {reason}")
    if len(misses) > 40:
        print(f"miss: {len(misses) - 40} more")
    if misses:
        sys.exit(f"FAIL liberty_arcs: {len(misses)} misses")
    described = "".join(f", and {name} its arcs to {' and '.join(clocks)}" for name, clocks in sorted(expected.items()))
    print(f"PASS liberty_arcs: every timed port has its arcs, within the allowed difference of the timer{described}")


if __name__ == "__main__":
    main()
