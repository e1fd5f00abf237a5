#!/usr/bin/env python3
"""Hold the hand-off's scan DEF and chain file against the chains traced through the routed netlist."""
import argparse
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP_EDGE = {"SDFH": "rising", "SDFL": "falling"}
LATCH_PHASE = {"DLL": "low", "DHL": "high"}
OTHER = {"rising": "falling", "falling": "rising", "low": "high", "high": "low"}


class CheckError(Exception):
    pass


# The LEF and DEF files are read here with code of its own, not with the readers of flow/scan_def.py,
# so that a misreading in the writer cannot pass the check by being repeated in it.
def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, pin = words[1], None
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif len(words) == 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    if not directions:
        raise CheckError("no MACRO in the LEF files")
    return directions


# routed netlist
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", text):
        return text
    raise ValueError(text)


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


CONNECTION = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(,|$)")


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not module:
        raise CheckError(f"no module {top} in {path}")
    start = text.find(");", module.end()) + 2
    end = text.find("endmodule", start)
    if start < 2 or end < 0:
        raise CheckError(f"module {top} in {path} has no endmodule")

    ports = {}
    instances = {}
    aliases = []
    for statement in text[start:end].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            if kind == "wire":
                continue
            for name in names.split(","):
                name = name.strip()
                if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                    raise CheckError(f"cannot read the port {name} in {path}")
                if msb is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
        if assign:
            try:
                aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            except ValueError:
                raise CheckError(f"cannot read '{statement[:120]}' in {path}")
            continue
        instance = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement)
        if not instance:
            raise CheckError(f"cannot read '{statement[:120]}' in {path}")
        master, name, body = instance.groups()
        pins = {}
        position = 0
        body = body.strip()
        while position < len(body):
            match = CONNECTION.match(body, position)
            if not match:
                raise CheckError(f"cannot read the connections of {instance_name(name)} in {path}")
            expression = match.group(2).strip()
            try:
                if expression.startswith("{") and expression.endswith("}"):
                    parts = expression[1:-1].split(",")
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{match.group(1)}[{bit}]"] = net_name(part)
                elif expression:
                    pins[match.group(1)] = net_name(expression)
            except ValueError:
                raise CheckError(f"cannot read the connection .{match.group(1)}({expression[:80]}) "
                                 f"of {instance_name(name)} in {path}")
            position = match.end()
        instances[instance_name(name)] = (master, pins)

    # nets joined by an assign become one
    joined = {}

    def root(net):
        while net in joined:
            net = joined[net]
        return net

    for left, right in aliases:
        if root(left) != root(right):
            joined[root(left)] = root(right)
    if joined:
        for master, pins in instances.values():
            for pin in pins:
                pins[pin] = root(pins[pin])
    port_nets = {name: root(name) for name in ports}
    return ports, port_nets, instances


class Netlist:
    def __init__(self, path, top, directions):
        self.ports, self.port_nets, self.instances = read_netlist(path, top)
        self.drivers = {}
        for name, kind in self.ports.items():
            if kind == "input":
                self.drivers.setdefault(self.port_nets[name], []).append(("port", name))
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise CheckError(f"{name} is a {master}, which no LEF file holds")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{name} ({master}) has a pin {pin} that its LEF lacks")
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
        self.clock_roots = {}

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        if net is None:
            raise CheckError(f"{name} ({self.master(name)}) has nothing on {pin}")
        return net

    def source(self, net):
        """Port reached from NET backwards through buffers, inverters and clock gates, and the inversions on the way."""
        inversions = 0
        seen = set()
        while True:
            if net in self.clock_roots:
                port, more = self.clock_roots[net]
                return port, inversions + more
            if net in seen:
                raise CheckError(f"net {net} lies on a loop")
            seen.add(net)
            name, pin = self.driver(net)
            if name == "port":
                return pin, inversions
            master = self.master(name)
            if CLOCK_GATE.match(master):
                net = self.pin_net(name, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.pin_net(name, "A")
            else:
                raise CheckError(f"net {net} comes from {name} ({master}), not from a port")

    def clock(self, name):
        net = self.pin_net(name, "CLK")
        if net not in self.clock_roots:
            self.clock_roots[net] = self.source(net)
        return self.clock_roots[net]


def flop_edge(master, inversions):
    edge = FLOP_EDGE.get(master[:4])
    if edge is None:
        raise CheckError(f"no clock edge known for {master}")
    return OTHER[edge] if inversions % 2 else edge


def latch_phase(master, inversions):
    phase = LATCH_PHASE.get(master[:3])
    if phase is None:
        raise CheckError(f"no transparent phase known for {master}")
    return OTHER[phase] if inversions % 2 else phase


def is_scan_flop(master, directions):
    return {"SI", "SE", "QN", "CLK"} <= set(directions.get(master, {}))


def trace(netlist, index):
    """Elements of chain INDEX from scan_in to scan_out, found backwards from the scan_out port."""
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
        raise CheckError(f"the netlist has no input {scan_in} or no output {scan_out}")
    items = []
    net = netlist.port_nets[scan_out]
    seen = set()
    while True:
        name, pin = netlist.driver(net)
        if name == "port":
            if pin != scan_in:
                raise CheckError(f"chain {index} reaches port {pin} instead of {scan_in}")
            break
        if name in seen:
            raise CheckError(f"chain {index} passes {name} twice")
        seen.add(name)
        master = netlist.master(name)
        if pin == "QN" and master[:3] == "SDF":
            items.append(("flop", name, master))
            net = netlist.pin_net(name, "SI")
        elif pin == "Q" and master[:3] in ("DLL", "DHL"):
            items.append(("lockup", name, master))
            net = netlist.pin_net(name, "D")
        elif pin == "Y" and (BUFFER.match(master) or INVERTER.match(master)):
            items.append(("inverter" if INVERTER.match(master) else "buffer", name, master))
            net = netlist.pin_net(name, "A")
        else:
            raise CheckError(f"chain {index} passes through {name} ({master}) pin {pin}, "
                             "which is no scan flop, lockup latch, buffer or inverter")
    items.reverse()
    return items


def chain_description(netlist, index):
    items = trace(netlist, index)
    segments = []
    lockups = []
    inverters = []
    buffers = 0
    bits = 0
    current = None
    for kind, name, master in items:
        if kind == "flop":
            bits += 1
            clock, inversions = netlist.clock(name)
            edge = flop_edge(master, inversions)
            if current is None or current["closed"]:
                current = {"clock": clock, "edge": edge, "flops": [], "closed": False}
                segments.append(current)
            elif (current["clock"], current["edge"]) != (clock, edge):
                raise CheckError(f"chain {index} passes from {current['clock']} {current['edge']} to {clock} {edge} "
                                 f"at bit {bits} ({name}) without a lockup latch")
            current["flops"].append(name)
        elif kind == "lockup":
            if current is None:
                raise CheckError(f"chain {index} starts on lockup latch {name}")
            clock, inversions = netlist.clock(name)
            lockups.append({"latch": name, "cell": master, "after_bit": bits, "clock": clock,
                            "transparent": latch_phase(master, inversions)})
            current["closed"] = True
        elif kind == "inverter":
            inverters.append({"cell": name, "master": master, "after_bit": bits})
        else:
            buffers += 1
    if not segments:
        raise CheckError(f"chain {index} holds no scan flop")
    if len(segments) != len(lockups) + 1:
        raise CheckError(f"chain {index} ends on a lockup latch")

    # each lockup holds the launching clock's data through its high phase
    for number, lockup in enumerate(lockups):
        before, after = segments[number], segments[number + 1]
        wanted = "low" if before["edge"] == "rising" else "high"
        if lockup["clock"] != before["clock"] or lockup["transparent"] != wanted:
            raise CheckError(f"lockup latch {lockup['latch']} of chain {index} is transparent while {lockup['clock']} "
                             f"is {lockup['transparent']}, after flops launching on the {before['edge']} edge of "
                             f"{before['clock']}")
        lockup["launch"] = {"clock": before["clock"], "edge": before["edge"]}
        lockup["capture"] = {"clock": after["clock"], "edge": after["edge"]}

    described = []
    first = 1
    for number, segment in enumerate(segments, 1):
        count = len(segment["flops"])
        described.append({
            "def_chain": f"chain_{index}" if len(segments) == 1 else f"chain_{index}_segment_{number}",
            "clock": segment["clock"], "edge": segment["edge"], "length": count,
            "first_bit": first, "last_bit": first + count - 1,
            "first": segment["flops"][0], "last": segment["flops"][-1]})
        first += count
    inversions = bits + len(inverters)
    chain = {"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]", "length": bits,
             "segments": described, "lockups": lockups, "buffers": buffers, "inverters": inverters,
             "inversions": inversions, "parity": "inverting" if inversions % 2 else "non-inverting"}
    return chain, [segment["flops"] for segment in segments]


# scan def
def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_scan_def(path):
    words = open(path).read().split()
    position = 0

    def peek():
        if position >= len(words):
            raise CheckError(f"{path} ends early")
        return words[position]

    def take(expected=None):
        nonlocal position
        word = peek()
        if expected is not None and word != expected:
            raise CheckError(f"{path}: '{expected}' expected at word {position + 1}, found '{word}'")
        position += 1
        return word

    def number():
        word = take()
        if not word.isdigit():
            raise CheckError(f"{path}: a number expected at word {position}, found '{word}'")
        return int(word)

    header = {}
    while peek() != "SCANCHAINS":
        keyword = take()
        if keyword == "UNITS":
            take("DISTANCE")
            take("MICRONS")
            header[keyword] = take()
        elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
            header[keyword] = take()
        else:
            raise CheckError(f"{path}: unexpected '{keyword}' before SCANCHAINS")
        take(";")
    for keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
        if keyword not in header:
            raise CheckError(f"{path} has no {keyword} statement")
    take("SCANCHAINS")
    declared = number()
    take(";")
    chains = []
    while peek() == "-":
        take("-")
        chain = {"name": take(), "ordered": [], "floating": []}
        while True:
            word = take()
            if word == ";":
                break
            if word != "+":
                raise CheckError(f"{path}: '+' or ';' expected in chain {chain['name']}, found '{word}'")
            keyword = take()
            if keyword == "PARTITION":
                chain["partition"] = take()
                if peek() == "MAXBITS":
                    take()
                    chain["maxbits"] = number()
            elif keyword in ("START", "STOP"):
                first = take()
                second = take() if first == "PIN" or peek() not in ("+", ";") else None
                if first == "PIN":
                    chain[keyword.lower()] = ("PIN", def_name(second))
                else:
                    chain[keyword.lower()] = (def_name(first), second)
            elif keyword in ("ORDERED", "FLOATING"):
                elements = chain[keyword.lower()]
                while peek() not in ("+", ";"):
                    element = {"name": def_name(take())}
                    while peek() == "(":
                        take("(")
                        kind = take()
                        if kind not in ("IN", "OUT", "BITS"):
                            raise CheckError(f"{path}: unknown '{kind}' at {element['name']}")
                        element[kind.lower()] = take()
                        take(")")
                    elements.append(element)
            else:
                raise CheckError(f"{path}: unknown '+ {keyword}' in chain {chain['name']}")
        chains.append(chain)
    take("END")
    take("SCANCHAINS")
    take("END")
    take("DESIGN")
    if position != len(words):
        raise CheckError(f"{path} goes on after END DESIGN")
    if declared != len(chains):
        raise CheckError(f"{path} declares {declared} scan chains and holds {len(chains)}")
    return header, chains


def routed_header(path):
    header = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
            if len(words) >= 3 and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
                header.setdefault(words[0], words[1])
            elif len(words) >= 5 and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                header.setdefault("UNITS", words[3])
    return header


def compare_def(header, def_chains, traced, top, routed):
    misses = []
    if header["DESIGN"] != top:
        misses.append(f"scan DEF is for design {header['DESIGN']}, not {top}")
    for keyword, value in routed.items():
        if header.get(keyword) != value:
            misses.append(f"scan DEF has {keyword} {header.get(keyword)}, the routed DEF {value}")
    by_name = {chain["name"]: chain for chain in def_chains}
    if len(by_name) != len(def_chains):
        misses.append("scan DEF names a chain twice")
    expected_names = set()
    for chain, segments in traced:
        index = chain["chain"]
        for number, (described, flops) in enumerate(zip(chain["segments"], segments)):
            name = described["def_chain"]
            expected_names.add(name)
            found = by_name.get(name)
            if found is None:
                misses.append(f"scan DEF has no chain {name}")
                continue
            start = ("PIN", chain["scan_in"]) if number == 0 else (chain["lockups"][number - 1]["latch"], "Q")
            stop = ("PIN", chain["scan_out"]) if number == len(segments) - 1 else (chain["lockups"][number]["latch"], "D")
            partition = f"{described['clock']}_{described['edge']}"
            for what, wanted, got in (("START", start, found.get("start")), ("STOP", stop, found.get("stop")),
                                      ("PARTITION", partition, found.get("partition")),
                                      ("MAXBITS", len(flops), found.get("maxbits"))):
                if wanted != got:
                    misses.append(f"{name}: {what} is {got}, the netlist gives {wanted}")
            if found["floating"]:
                misses.append(f"{name}: {len(found['floating'])} FLOATING elements, the chains are fixed")
            elements = found["ordered"]
            if len(elements) != len(flops):
                misses.append(f"{name}: {len(elements)} elements, the netlist has {len(flops)} flops")
            for bit, (element, flop) in enumerate(zip(elements, flops), described["first_bit"]):
                if element["name"] != flop:
                    misses.append(f"chain {index} bit {bit}: scan DEF has {element['name']}, the netlist {flop}")
                    break
                if element.get("in") != "SI" or element.get("out") != "QN" or element.get("bits", "1") != "1":
                    misses.append(f"chain {index} bit {bit}: {flop} has ( IN {element.get('in')} ) "
                                  f"( OUT {element.get('out')} ), not ( IN SI ) ( OUT QN )")
                    break
    for name in sorted(set(by_name) - expected_names):
        misses.append(f"scan DEF chain {name} is not in the netlist")
    return misses


def compare_value(path, wanted, got, misses):
    if isinstance(wanted, dict) and isinstance(got, dict):
        for key in wanted:
            if key not in got:
                misses.append(f"{path}.{key} is missing")
            else:
                compare_value(f"{path}.{key}", wanted[key], got[key], misses)
        for key in got:
            if key not in wanted:
                misses.append(f"{path}.{key} is not expected")
    elif isinstance(wanted, list) and isinstance(got, list):
        if len(wanted) != len(got):
            misses.append(f"{path} has {len(got)} entries, the netlist gives {len(wanted)}")
        for number, (one, other) in enumerate(zip(wanted, got)):
            compare_value(f"{path}[{number}]", one, other, misses)
    elif wanted != got or type(wanted) is not type(got):
        misses.append(f"{path} is {json.dumps(got)}, the netlist gives {json.dumps(wanted)}")


def scan_enable(netlist, flops):
    port = netlist.ports.get("scan_en")
    if port != "input":
        raise CheckError("the netlist has no input scan_en")
    for name in flops:
        source, inversions = netlist.source(netlist.pin_net(name, "SE"))
        if source != "scan_en" or inversions % 2:
            raise CheckError(f"{name} SE comes from {source} with {inversions} inversions, not from scan_en")
    return {"port": "scan_en", "active": "high"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells and macros, for pin directions")
    parser.add_argument("--scan-def", required=True)
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--routed-def", help="routed DEF, whose header the scan DEF must repeat")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--top", default="tdc")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        netlist = Netlist(args.netlist, args.top, directions)
        traced = [chain_description(netlist, index) for index in range(args.chains)]
        chained = [flop for chain, segments in traced for segment in segments for flop in segment]
        enable = scan_enable(netlist, chained)
        header, def_chains = read_scan_def(args.scan_def)
        routed = routed_header(args.routed_def) if args.routed_def else {}
        if args.routed_def and len(routed) != 5:
            raise CheckError(f"{args.routed_def} lacks a header statement")
        try:
            chain_file = json.load(open(args.chain_file))
        except json.JSONDecodeError as error:
            raise CheckError(f"{args.chain_file} is no JSON: {error}")
    except (CheckError, OSError) as error:
        print(f"FAIL scan_description: {error}")
        sys.exit(1)

    misses = []
    extra = sorted(set(name for name, (master, pins) in netlist.instances.items() if is_scan_flop(master, directions))
                   - set(chained))
    for name in extra[:20]:
        misses.append(f"scan flop {name} belongs to no chain")
    if len(extra) > 20:
        misses.append(f"{len(extra) - 20} more scan flops belong to no chain")
    misses += compare_def(header, def_chains, traced, args.top, routed)
    wanted = {"design": args.top, "scan_enable": enable, "chains": [chain for chain, segments in traced]}
    compare_value("chain file", wanted, chain_file, misses)

    for chain, segments in traced:
        lockups = ", ".join(f"{lockup['latch']} after bit {lockup['after_bit']}" for lockup in chain["lockups"])
        print(f"chain {chain['chain']}: {chain['length']} flops, {len(segments)} segments "
              f"({', '.join(segment['clock'] for segment in chain['segments'])}), {chain['buffers']} buffers, "
              f"{len(chain['inverters'])} inverters, {chain['parity']}" + (f", lockups {lockups}" if lockups else ""))
    if misses:
        for miss in misses[:50]:
            print(f"  {miss}")
        if len(misses) > 50:
            print(f"  and {len(misses) - 50} more")
        print(f"FAIL scan_description: {len(misses)} differences between the netlist and the scan description")
        sys.exit(1)
    lengths = [chain["length"] for chain, segments in traced]
    print(f"PASS scan_description: {len(traced)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(chained)} scan flops, scan DEF and chain file match the netlist")


if __name__ == "__main__":
    main()
