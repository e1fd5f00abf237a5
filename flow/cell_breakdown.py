"""Where the cells of a gate netlist go: by kind of cell and by module of the RTL."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
MACRO = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# instance names that the layout steps give to the cells they add
ADDED = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload|cts_)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("timing repair", re.compile(r"^(rebuffer|split|remap|gate_clone|place)\d")),
    ("slew and load repair", re.compile(r"^(load_slew|wire|max_length|fanout)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("scan", re.compile(r"^scan_")),
)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text.find("module ")
    if module < 0:
        raise SystemExit(f"cell breakdown: no module in {path}")
    cells = []
    for master, name, body in INSTANCE.findall(text[module:]):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        cells.append((master, name.lstrip("\\").strip(), pins))
    if not cells:
        raise SystemExit(f"cell breakdown: no instance read in {path}")
    return cells


def module_of(name):
    """The RTL module path of a named cell, with generate indexes of queues folded."""
    if name.startswith("_") or "." not in name:
        return None
    path = name.split(".")[:-1]
    if not path:
        return None
    return ".".join(re.sub(r"^(g_queue)\[\d+\]$", r"\1[*]", part) for part in path[:2])


def breakdown(cells):
    drivers = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if net and pin in OUTPUT_PINS:
                drivers[net] = index

    kinds = collections.Counter()
    kind_of = []
    for master, name, pins in cells:
        kind = None
        for label, pattern in ADDED:
            if pattern.match(name):
                kind = label
                break
        if kind is None:
            if MACRO.match(master):
                kind = "macros"
            elif master.startswith("ICG"):
                kind = "clock gates"
            elif SEQUENTIAL.match(master):
                kind = "flops and latches"
            elif master.startswith("INV") and pins.get("A") in drivers \
                    and SEQUENTIAL.match(cells[drivers[pins["A"]]][0]) \
                    and not cells[drivers[pins["A"]]][0].startswith("ICG"):
                kind = "register polarity inverters"
            elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
                kind = "taps and fill"
            else:
                kind = "synthesized logic"
        kind_of.append(kind)
        kinds[kind] += 1

    # unnamed logic goes to the module of the nearest named cell that it feeds
    owner = [module_of(name) for _, name, _ in cells]
    frontier = [index for index, module in enumerate(owner) if module]
    while frontier:
        following = []
        for index in frontier:
            master, name, pins = cells[index]
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or not net:
                    continue
                driver = drivers.get(net)
                if driver is not None and owner[driver] is None:
                    owner[driver] = owner[index]
                    following.append(driver)
        frontier = following

    modules = collections.Counter()
    for index, module in enumerate(owner):
        modules[module or "top level (ports and unowned)"] += 1
    return kinds, modules, kind_of, owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--queues", type=int, required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    kinds, modules, kind_of, owner = breakdown(cells)
    total = len(cells)

    print(f"cells {total:,} in {args.netlist}")
    print()
    print(f"{'kind':34} {'cells':>9} {'share':>7}")
    for kind, count in kinds.most_common():
        print(f"{kind:34} {count:9,} {100.0 * count / total:6.1f}%")
    print()
    print(f"{'module':34} {'cells':>9} {'share':>7} {'per queue':>10}")
    for module, count in modules.most_common():
        per_queue = f"{count / args.queues:10.1f}" if "g_queue[*]" in module else ""
        print(f"{module:34} {count:9,} {100.0 * count / total:6.1f}% {per_queue}")
    if sum(modules.values()) != total or sum(kinds.values()) != total:
        sys.exit("cell breakdown: counts do not add up")


if __name__ == "__main__":
    main()
