#!/usr/bin/env python3
"""Check that the hand-off netlist loads with the LEF views, matches the GDS's instances and is covered by every SPEF."""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_ports  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_views.tcl")
# taps, fill and decap carry no function, so the netlist leaves them out
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")
VIA_CELLS = "VIA_*"


def fail(message):
    sys.exit(f"FAIL handoff_views: {message}")


def run_session(args, mode, report, **extra):
    environment = dict(os.environ, HANDOFF_MODE=mode, HANDOFF_REPORT=report, HANDOFF_TOP=extra.pop("top"), **extra)
    log = report.replace(".txt", ".log")
    with open(log, "w") as handle:
        status = subprocess.run([*args.router.split(), "-exit", SCRIPT], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment).returncode
    text = open(log).read()
    if status != 0 or not os.path.isfile(report):
        print(text[-2000:])
        fail(f"the {mode} session failed, see {log}")
    return open(report).read(), text


def read_ports(netlist, top):
    ports = [(direction, "" if msb is None else f"[{msb}:{lsb}] ", name)
             for direction, msb, lsb, name in netlist_ports.declarations(netlist, top)]
    if not ports:
        fail(f"no ports of {top} in {netlist}")
    return ports


def write_wrapper(ports, cell, path):
    names = [name for direction, width, name in ports]
    with open(path, "w") as wrapper:
        wrapper.write(f"module {cell}_wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            wrapper.write(f"  {direction} {width or ''}{name};\n")
        wrapper.write(f"  {cell} u_{cell} ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def gds_instances(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        fail(f"no cell {top} in {path}")
    counts = Counter()
    for instance in cell.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.na * instance.nb if instance.is_regular_array() else 1
    return counts


def spef_nets(path):
    names = {}
    nets = set()
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
            elif in_map and not line.strip():
                in_map = False
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--liberty", action="append", default=[], help="the block's timing views")
    parser.add_argument("--spef", action="append", required=True)
    parser.add_argument("--top", default="tdc")
    parser.add_argument("--cell-prefix", default="", help="prefix of the layout's own GDS cells, its vias among them")
    parser.add_argument("--router", required=True, help="command of the place-and-route shell")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    for path in [args.netlist, args.gds, args.lef, *args.liberty, *args.spef]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)
    misses = []

    # the netlist on the cells' and macros' LEF views
    report, log = run_session(args, "netlist", os.path.join(args.work, "netlist.txt"), top=args.top,
                              HANDOFF_NETLIST=os.path.abspath(args.netlist))
    masters = Counter({m.group(1): int(m.group(2)) for m in re.finditer(r"^MASTER (\S+) (\d+)$", report, re.M)})
    nets = {m.group(2).replace("\\", ""): int(m.group(1)) for m in re.finditer(r"^NET (\d+) (.+)$", report, re.M)}
    if not masters:
        fail("the netlist session listed no instances")
    for line in re.findall(r"^\[(?:ERROR|WARNING) .*(?:not found|unknown|undefined|missing).*$", log, re.M | re.I):
        misses.append(f"netlist load: {line.strip()}")
    print(f"netlist: {sum(masters.values())} instances of {len(masters)} masters, {len(nets)} nets, linked on the LEF views")

    # the block by its abstract and timing views, in a wrapper with every port connected
    ports = read_ports(args.netlist, args.top)
    wrapper = os.path.join(args.work, f"{args.top}_wrapper.v")
    write_wrapper(ports, args.top, wrapper)
    report, log = run_session(args, "abstract", os.path.join(args.work, "abstract.txt"), top=f"{args.top}_wrapper",
                              HANDOFF_NETLIST=wrapper, HANDOFF_LEF=os.path.abspath(args.lef), HANDOFF_CELL=args.top,
                              HANDOFF_LIBERTY=" ".join(os.path.abspath(path) for path in args.liberty))
    terms = re.findall(r"^TERM \S+ (\S+) (\S+) (\S+)$", report, re.M)
    wanted = set()
    for direction, width, name in ports:
        if width:
            high, low = sorted(map(int, re.findall(r"\d+", width)), reverse=True)
            wanted.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            wanted.add(name)
    connected = {term for term, kind, net in terms if net != "-" and net == term}
    supplies = {kind: term for term, kind, net in terms if kind in ("POWER", "GROUND")}
    for name in sorted(wanted - connected)[:20]:
        misses.append(f"abstract: port {name} is not a connected pin of the LEF macro")
    for kind in ("POWER", "GROUND"):
        if kind not in supplies:
            misses.append(f"abstract: no {kind.lower()} pin in the LEF macro")
    libraries = re.findall(r"^LIBERTY (\S+)", report, re.M)
    if len(libraries) != len(args.liberty):
        misses.append(f"abstract: {len(libraries)} Liberty cells {args.top} found in {len(args.liberty)} views")
    if "has no liberty cell" in log and args.liberty:
        misses.append("abstract: the LEF macro found no Liberty cell")
    print(f"abstract: {len(connected)} of {len(wanted)} ports connected through the LEF macro, supplies "
          f"{', '.join(f'{v} ({k.lower()})' for k, v in sorted(supplies.items()))}, {len(libraries)} Liberty views linked")

    # instances against the GDS, without the cells the netlist leaves out
    placed = gds_instances(args.gds, args.top)
    via_cells = args.cell_prefix + VIA_CELLS
    vias = sum(count for name, count in placed.items() if fnmatch.fnmatch(name, via_cells))
    physical = Counter()
    cells = Counter()
    for name, count in placed.items():
        if fnmatch.fnmatch(name, via_cells):
            continue
        pattern = next((p for p in PHYSICAL if fnmatch.fnmatch(name, p)), None)
        if pattern:
            physical[pattern] += count
        else:
            cells[name] += count
    print(f"gds: {sum(placed.values())} instances in {args.top}; left out {vias} vias, "
          f"{', '.join(f'{count} {pattern}' for pattern, count in sorted(physical.items()))}; "
          f"{sum(cells.values())} cells to compare")
    for name in sorted(set(cells) | set(masters)):
        if cells[name] != masters[name]:
            misses.append(f"gds: {cells[name]} instances of {name}, the netlist has {masters[name]}")
    if sum(cells.values()) == sum(masters.values()) and not any(cells[n] != masters[n] for n in cells | masters):
        print(f"gds: {sum(cells.values())} cell instances match the netlist master by master")

    # every net with a driver and a load has parasitics at every corner
    routed = {name for name, pins in nets.items() if pins >= 2}
    for path in args.spef:
        extracted = spef_nets(path)
        lost = sorted(routed - extracted)
        extra = sorted(extracted - set(nets))
        print(f"spef {os.path.basename(path)}: {len(extracted)} nets, {len(routed) - len(lost)} of {len(routed)} "
              f"connected nets of the netlist, {len(extra)} nets not in it")
        if not extracted:
            misses.append(f"{path}: no D_NET read")
        for name in lost[:10]:
            misses.append(f"{os.path.basename(path)}: no parasitics for net {name}")
        if len(lost) > 10:
            misses.append(f"{os.path.basename(path)}: {len(lost) - 10} more nets without parasitics")
        for name in extra[:10]:
            misses.append(f"{os.path.basename(path)}: net {name} is not in the netlist")

    for reason in misses[:40]:
        print(f"miss: {reason}")
    if misses:
        fail(f"{len(misses)} misses")
    print("PASS handoff_views: the netlist loads with the LEF views, matches the GDS and is covered by every SPEF")


if __name__ == "__main__":
    main()
