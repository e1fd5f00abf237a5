"""Where the power of a block goes at its workload: by group of cells, by kind of power and by module of the RTL."""
import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cell_breakdown import MACRO, OUTPUT_PINS, SEQUENTIAL, breakdown, read_netlist  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("internal", "switching", "leakage")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
GROUPS = ("clock network", "clock gates", "registers", "combinational", "ports", "macros")


def fail(message):
    sys.exit(f"power breakdown: {message}")


def read_power(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)} in the header")
        at = {column: header.index(column) for column in COLUMNS}
        rows = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            try:
                internal, switching, leakage, total = (float(fields[at[column]]) for column in COLUMNS[2:])
            except ValueError:
                fail(f"{path} line {number}: unparsed power in {line.strip()!r}")
            if not all(map(math.isfinite, (internal, switching, leakage, total))):
                fail(f"{path} line {number}: power is not a finite number")
            # the file carries six or so digits, so the parts may miss the total by a few units in the last one
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-5, abs_tol=1e-15):
                fail(f"{path} line {number}: the parts do not add up to total_w")
            name = fields[at["instance"]]
            if name in rows:
                fail(f"{path} line {number}: instance {name} listed twice")
            rows[name] = (fields[at["cell"]], internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instance rows")
    return rows


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def clock_network(cells, clocks):
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append(index)

    # walk from each clock port through buffers, inverters and clock gates to the registers and macros
    network, gates, sinks = set(), set(), set()
    frontier = list(clocks)
    seen = set(frontier)
    while frontier:
        following = []
        for net in frontier:
            for index in loads.get(net, ()):
                master, name, pins = cells[index]
                if BUFFER.match(master):
                    network.add(index)
                elif master.startswith("ICG") and pins.get("CLK") == net:
                    gates.add(index)
                else:
                    sinks.add(index)
                    continue
                for pin, driven in pins.items():
                    if pin in OUTPUT_PINS and driven and driven not in seen:
                        seen.add(driven)
                        following.append(driven)
        frontier = following
    return network, gates, sinks


def group_of(index, master, pins, network, ports):
    if index in network:
        return "clock network"
    if MACRO.match(master):
        return "macros"
    if master.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(master):
        return "registers"
    for pin, net in pins.items():
        if ports.get(net) == ("output" if pin in OUTPUT_PINS else "input"):
            return "ports"
    return "combinational"


def table(title, totals, counts, order, grand):
    lines = [f"{title:36} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}"]
    for key in order:
        internal, switching, leakage = totals[key]
        total = internal + switching + leakage
        lines.append(f"{key:36} {counts[key]:8,} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.3f} "
                     f"{total * 1e3:9.3f} {100.0 * total / grand:6.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power table of the workload (TSV, watts)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same block")
    parser.add_argument("--clock", action="append", required=True, help="clock port, repeated for each clock")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="fixed power added per instance of a macro, as the sign-off limits give it")
    parser.add_argument("--top", type=int, default=0, help="modules to list, 0 for all")
    args = parser.parse_args()

    for path in (args.power, args.netlist):
        if not Path(path).is_file():
            fail(f"no file {path}")
    additions = {}
    for item in args.macro_mw:
        master, _, value = item.partition("=")
        try:
            additions[master] = float(value)
        except ValueError:
            fail(f"--macro-mw {item}: not MASTER=MW")

    power = read_power(args.power)
    cells = read_netlist(args.netlist)
    ports = read_ports(args.netlist)
    for clock in args.clock:
        if clock not in ports:
            fail(f"no port {clock} in {args.netlist}")
    kinds, _, kind_of, owner = breakdown(cells)
    network, gates, sinks = clock_network(cells, args.clock)

    # every cell of the netlist needs its row, and only taps and fill may be missing from the netlist
    names = set()
    for master, name, pins in cells:
        names.add(name)
        if name not in power:
            fail(f"no power row for {name} ({master})")
        if power[name][0] != master:
            fail(f"{name} is {master} in the netlist and {power[name][0]} in the power table")
    extra = [name for name, row in power.items() if name not in names and not FILL.match(row[0])]
    if extra:
        fail(f"{len(extra)} rows of the power table are not in the netlist, first {extra[0]}")
    fill = [row for name, row in power.items() if name not in names]

    by_group = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_module = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    group_count, kind_count, module_count = collections.Counter(), collections.Counter(), collections.Counter()
    for index, (master, name, pins) in enumerate(cells):
        parts = power[name][1:]
        group = group_of(index, master, pins, network, ports)
        # a clock buffer's owner would be whichever register the walk met first, so the tree stands alone
        module = "clock network" if index in network else owner[index] or "top level (ports and unowned)"
        for totals, counts, key in ((by_group, group_count, group), (by_kind, kind_count, kind_of[index]),
                                    (by_module, module_count, module)):
            counts[key] += 1
            for at, value in enumerate(parts):
                totals[key][at] += value
    for row in fill:
        group_count["taps and fill"] += 1
        for at, value in enumerate(row[1:]):
            by_group["taps and fill"][at] += value

    grand = sum(sum(parts) for parts in by_group.values())
    kind_totals = [sum(parts[at] for parts in by_group.values()) for at in range(3)]
    print(f"power {grand * 1e3:.3f} mW in {args.power}: "
          + ", ".join(f"{kind} {value * 1e3:.3f}" for kind, value in zip(KINDS, kind_totals)) + " mW")
    print(f"clock network from {', '.join(args.clock)}: {len(network):,} buffers and inverters, "
          f"{len(gates):,} clock gates, {len(sinks):,} sinks")
    print()
    groups = [group for group in GROUPS if group in by_group] + (["taps and fill"] if fill else [])
    print("\n".join(table("group", by_group, group_count, groups, grand)))
    print()
    print("\n".join(table("kind of cell", by_kind, kind_count,
                          sorted(by_kind, key=lambda key: -sum(by_kind[key])), grand)))
    print()
    modules = sorted(by_module, key=lambda key: -sum(by_module[key]))
    if args.top:
        modules = modules[:args.top]
    print("\n".join(table("module", by_module, module_count, modules, grand)))

    if additions:
        masters = collections.Counter(master for master, _, _ in cells)
        added = 0.0
        print()
        for master, value in sorted(additions.items()):
            if master not in masters:
                fail(f"--macro-mw {master}: no such macro in {args.netlist}")
            added += value * masters[master]
            print(f"fixed addition {master}: {masters[master]} x {value:.3f} mW = {value * masters[master]:.3f} mW")
        print(f"power with the fixed additions {grand * 1e3 + added:.3f} mW")

    if sum(module_count.values()) != len(cells) or sum(kind_count.values()) != len(cells):
        fail("counts do not add up")


if __name__ == "__main__":
    main()
