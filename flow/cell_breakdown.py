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


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path)
        except OSError as error:
            raise SystemExit(f"cell breakdown: cannot read {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["END"] and macro is not None and words[1:2] == [macro]:
                    macro = None
                elif words[:1] == ["SIZE"] and macro is not None:
                    try:
                        if words[2] != "BY":
                            raise ValueError
                        sizes[macro] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise SystemExit(f"cell breakdown: unparsed SIZE of {macro} in {path}")
    if not sizes:
        raise SystemExit("cell breakdown: no cell size read from the LEF files")
    return sizes


def prefix_of(name):
    if not any(pattern.match(name) for _, pattern in ADDED):
        return None
    return re.match(r"[a-z]+(?:_[a-z]+)*", name).group(0)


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
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF for the area columns, repeated for each file")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    kinds, modules, kind_of, owner = breakdown(cells)
    total = len(cells)

    # area by kind, module and name prefix
    sizes = read_sizes(args.lef) if args.lef else None
    kind_area = collections.Counter()
    module_area = collections.Counter()
    prefixes = collections.Counter()
    prefix_area = collections.Counter()
    missing = set()
    for (master, name, pins), kind, module in zip(cells, kind_of, owner):
        prefix = prefix_of(name)
        if prefix:
            prefixes[prefix] += 1
        if sizes is None:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        kind_area[kind] += sizes[master]
        module_area[module or "top level (ports and unowned)"] += sizes[master]
        if prefix:
            prefix_area[prefix] += sizes[master]
    if missing:
        sys.exit(f"cell breakdown: no SIZE in the LEF files for {', '.join(sorted(missing))}")

    def area(table, key):
        return f" {table[key]:11,.1f}" if sizes is not None else ""

    area_head = f" {'area um2':>11}" if sizes is not None else ""
    print(f"cells {total:,} in {args.netlist}")
    print()
    print(f"{'kind':34} {'cells':>9} {'share':>7}{area_head}")
    for kind, count in kinds.most_common():
        print(f"{kind:34} {count:9,} {100.0 * count / total:6.1f}%{area(kind_area, kind)}")
    print()
    print(f"{'module':34} {'cells':>9} {'share':>7} {'per queue':>10}{area_head}")
    for module, count in modules.most_common():
        per_queue = ""
        if "g_queue[*]" in module:
            per_queue = f"{count / args.queues:10.1f}"
        elif sizes is not None:
            per_queue = " " * 10
        print(f"{module:34} {count:9,} {100.0 * count / total:6.1f}% {per_queue}{area(module_area, module)}")
    print()
    print(f"{'added by the layout, name':34} {'cells':>9} {'share':>7}{area_head}")
    for prefix, count in sorted(prefixes.items(), key=lambda item: (-item[1], item[0])):
        print(f"{prefix + '*':34} {count:9,} {100.0 * count / total:6.1f}%{area(prefix_area, prefix)}")
    if sizes is not None:
        standard = [kind for kind in kind_area if kind not in ("macros", "taps and fill")]
        count = sum(kinds[kind] for kind in standard)
        print()
        print(f"standard cells without taps and fill: {count:,} cells, {sum(kind_area[kind] for kind in standard):,.1f} um2")
        print(f"macros: {kinds['macros']:,} cells, {kind_area['macros']:,.1f} um2")
    if sum(modules.values()) != total or sum(kinds.values()) != total:
        sys.exit("cell breakdown: counts do not add up")


if __name__ == "__main__":
    main()
