#!/usr/bin/env python3
"""Time the hand-off constraints on the hand-off netlist and parasitics alone, and compare port slacks with the routed block."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_sdc.tcl")
INTERFACES = ("cpl_", "sreq_", "txd_", "cfg_in_", "rdreq_", "hwb_", "desc_", "cfg_out_", "scan_")
RESETS = ("core_rst_n", "cfg_rst_n")
TOLERANCE_PS = 0.01
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def netlist_ports(path, cell):
    """The ports of the cell's module as {name: direction}, bus bits by index."""
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(cell)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {cell}")
    end = text.find("endmodule", start.end())
    ports = {}
    for direction, high, low, names in DECLARATION.findall(text[start.end():end]):
        for name in (part.strip() for part in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for index in range(int(low), int(high) + step, step):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"module {cell} declares no ports")
    return ports


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else -1


def select_ports(ports, per_interface, interfaces=INTERFACES, resets=RESETS):
    """A few ports of each interface and direction, one bus or signal each, and the resets."""
    chosen = []
    for prefix in interfaces:
        for direction in ("input", "output"):
            signals = {}
            for name, way in ports.items():
                if way == direction and name.startswith(prefix):
                    signals.setdefault(base_name(name), []).append(name)
            for signal in sorted(signals)[:per_interface]:
                chosen.append(max(signals[signal], key=bit))
    missing = [prefix for prefix in interfaces if not any(name.startswith(prefix) for name in chosen)]
    if missing:
        raise ValueError(f"no port of the interfaces {', '.join(missing)}")
    for reset in resets:
        if reset not in ports:
            raise ValueError(f"no reset port {reset}")
        chosen.append(reset)
    return chosen


def read_report(path):
    """({(port, check): slack ps or None}, error or None, ports missing) from a session's report."""
    slacks = {}
    missing = []
    if not os.path.isfile(path):
        return slacks, "the session wrote no report", missing
    lines = open(path).read().splitlines()
    for line in lines:
        words = line.split()
        if words and words[0] == "ERROR":
            return slacks, line[6:], missing
        if len(words) == 4 and words[0] == "SLACK" and words[2] in ("setup", "hold"):
            slacks[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif len(words) == 2 and words[0] == "MISSING":
            missing.append(words[1])
        elif words != ["DONE"]:
            return slacks, f"unread line in the report: {line}", missing
    if lines[-1:] != ["DONE"]:
        return slacks, "the report ends early", missing
    return slacks, None, missing


def read_warnings(log):
    """Warnings and errors that the timer printed while it read the constraints."""
    found = []
    reading = False
    for line in open(log, errors="replace"):
        if line.startswith("handoff_sdc: reading "):
            reading = True
        elif line.startswith("handoff_sdc: read "):
            reading = False
        elif reading and re.search(r"warning|error", line, re.I):
            found.append(line.strip())
    return found


def compare(block, handoff, ports, mode, corner, tolerance):
    """Table rows (port, mode, corner, check, block, hand-off, difference) and misses."""
    rows, misses = [], []
    for port in ports:
        for check in ("setup", "hold"):
            key = (port, check)
            if key not in block or key not in handoff:
                misses.append(f"{mode} {corner} {port} {check}: no slack from the "
                              f"{'block' if key not in block else 'hand-off'} session")
                continue
            ours, theirs = block[key], handoff[key]
            if ours is None or theirs is None:
                rows.append((port, mode, corner, check, ours, theirs, None))
                if (ours is None) != (theirs is None):
                    misses.append(f"{mode} {corner} {port} {check}: timed in "
                                  f"{'the hand-off' if ours is None else 'the block'} only")
                continue
            difference = theirs - ours
            rows.append((port, mode, corner, check, ours, theirs, difference))
            if abs(difference) > tolerance:
                misses.append(f"{mode} {corner} {port} {check}: block {ours:.3f} ps, hand-off {theirs:.3f} ps")
    return rows, misses


def handoff_file(folder, cell, mode, corner):
    """The corner's own file, or the mode's; None if neither, or both, is there."""
    found = [os.path.join(folder, name) for name in (f"{cell}_{mode}_{corner}.sdc", f"{cell}_{mode}.sdc")
             if os.path.isfile(os.path.join(folder, name))]
    return found[0] if len(found) == 1 else None


def run_session(args, side, mode, corner, sdc, ports):
    stem = os.path.join(args.work, f"{side}_{mode}_{corner}")
    environment = dict(os.environ, HANDOFF_SDC_SIDE=side, HANDOFF_SDC_CORNER=corner, HANDOFF_SDC_FILE=sdc,
                       HANDOFF_SDC_PLATFORM=args.platform, HANDOFF_SDC_REPORT=f"{stem}.txt",
                       HANDOFF_SDC_SPEF=os.path.join(args.spef_dir, f"{args.cell}_{corner}.spef"),
                       HANDOFF_SDC_DB=args.db, HANDOFF_SDC_NETLIST=args.netlist, HANDOFF_SDC_CELL=args.cell,
                       HANDOFF_SDC_PORTS=" ".join(ports), THREADS="1")
    if os.path.exists(f"{stem}.txt"):
        os.remove(f"{stem}.txt")
    with open(f"{stem}.log", "w") as handle:
        try:
            status = subprocess.run([*args.router.split(), "-exit", SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"timed out after {args.timeout} s", [], []
    slacks, error, missing = read_report(f"{stem}.txt")
    if error is None and status != 0:
        error = f"the session ended with status {status}, see {stem}.log"
    return slacks, error, missing, read_warnings(f"{stem}.log")


def show(value):
    return f"{value:10.3f}" if value is not None else f"{'none':>10}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off constraints")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--spef-dir", required=True, help="folder of CELL_CORNER.spef")
    parser.add_argument("--db", required=True, help="routed database (or a DEF)")
    parser.add_argument("--constraints", default="constraints", help="folder of the project's constraints")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--cell", default="tdc", help="the block, which names the hand-off files")
    parser.add_argument("--constraints-cell", default="tdc", help="stem of the project's constraints, STEM_MODE.sdc")
    parser.add_argument("--interfaces", nargs="+", default=list(INTERFACES), help="port prefixes, one an interface")
    parser.add_argument("--resets", nargs="*", default=list(RESETS))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--router", required=True, help="command of the place-and-route shell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1, help="timer sessions at once")
    parser.add_argument("--per-interface", type=int, default=3, help="buses or signals of each interface and direction")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one timer session")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    misses = []
    sessions = []
    for path in [args.netlist, args.db] + [os.path.join(args.spef_dir, f"{args.cell}_{c}.spef") for c in args.corners]:
        if not os.path.isfile(path):
            sys.exit(f"FAIL handoff_sdc: no file {path}")
    try:
        ports = select_ports(netlist_ports(args.netlist, args.cell), args.per_interface, args.interfaces, args.resets)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL handoff_sdc: the ports of {args.netlist} are not read ({error})")
    for mode in args.modes:
        own = os.path.join(args.constraints, f"{args.constraints_cell}_{mode}.sdc")
        if not os.path.isfile(own):
            sys.exit(f"FAIL handoff_sdc: no file {own}")
        for corner in args.corners:
            delivered = handoff_file(args.sdc_dir, args.cell, mode, corner)
            if delivered is None:
                misses.append(f"{mode} {corner}: not exactly one of {args.cell}_{mode}_{corner}.sdc and "
                              f"{args.cell}_{mode}.sdc in {args.sdc_dir}")
                continue
            sessions.append((mode, corner, "block", own))
            sessions.append((mode, corner, "handoff", delivered))

    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        results = list(pool.map(lambda s: run_session(args, s[2], s[0], s[1], s[3], ports), sessions))
    timed = {}
    for (mode, corner, side, sdc), (slacks, error, missing, warnings) in zip(sessions, results):
        name = os.path.basename(sdc)
        for line in warnings:
            misses.append(f"{mode} {corner} {side} {name}: {line}")
        if error:
            misses.append(f"{mode} {corner} {side} {name}: {error}")
            continue
        for port in missing:
            misses.append(f"{mode} {corner} {side}: no port {port}")
        timed[(mode, corner, side)] = slacks

    rows = []
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner, "block") in timed and (mode, corner, "handoff") in timed:
                found, missed = compare(timed[(mode, corner, "block")], timed[(mode, corner, "handoff")], ports,
                                        mode, corner, TOLERANCE_PS)
                rows += found
                misses += missed

    if rows:
        print(f"{'port':18} {'mode':5} {'corner':6} {'check':5} {'block ps':>10} {'hand-off ps':>11} {'diff ps':>8}")
    for port, mode, corner, check, ours, theirs, difference in rows:
        gap = f"{difference:8.3f}" if difference is not None else f"{'-':>8}"
        print(f"{port:18} {mode:5} {corner:6} {check:5} {show(ours)} {show(theirs):>11} {gap}")
    compared = [row for row in rows if row[6] is not None]
    if compared:
        largest = max(compared, key=lambda row: abs(row[6]))
        print(f"{len(compared)} slacks compared at {len(ports)} ports, largest difference {abs(largest[6]):.3f} ps "
              f"at {largest[0]} {largest[1]} {largest[2]} {largest[3]}, allowed {TOLERANCE_PS} ps")
    elif not misses:
        misses.append("no slack compared")
    for reason in misses[:60]:
        print(f"miss: {reason}")
    if len(misses) > 60:
        print(f"miss: {len(misses) - 60} more")
    if misses:
        sys.exit(f"FAIL handoff_sdc: {len(misses)} misses")
    print("PASS handoff_sdc: the hand-off constraints read alone and time every compared port as the block does")


if __name__ == "__main__":
    main()
