#!/usr/bin/env python3
"""Write the scan DEF and the chain file of the routed block from its DEF and the stitch's chain order."""
import argparse
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP_EDGE = {"SDFH": "rising", "SDFL": "falling"}
LATCH_PHASE = {"DLL": "low", "DHL": "high"}
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


def fail(message):
    sys.exit(f"scan_def: {message}")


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
    return directions


def read_def(path):
    header = {}
    components = {}
    pins = {}
    nets = {}
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in HEADER and words[0] not in header:
                    header[words[0]] = line.strip()
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "PINS" and words[0] == "-":
                fields = dict(zip(words[2::2], words[3::2]))
                pins[words[1]] = (fields.get("NET", words[1]), fields.get("DIRECTION"))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    words = words[2:]
                    connecting = True
                if not connecting:
                    continue
                for position, word in enumerate(words):
                    if word in ("+", ";"):
                        connecting = False
                        break
                    if word == "(":
                        if words[position + 3:position + 4] != [")"]:
                            fail(f"cannot read the connections of net {net} in {path}")
                        nets[net].append((words[position + 1], words[position + 2]))
    for keyword in HEADER:
        if keyword not in header:
            fail(f"{path} has no {keyword} statement")
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or no NETS")
    return header, components, pins, nets


def read_chains(path):
    chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4 and current is None:
                current = {"index": int(words[1]), "in": words[2], "out": words[3], "items": []}
            elif words[0] in ("flop", "lockup") and len(words) == 3 and current:
                current["items"].append((words[0], words[1], words[2]))
            elif words[0] == "end" and len(words) == 3 and current and int(words[1]) == current["index"]:
                flops = sum(kind == "flop" for kind, name, clock in current["items"])
                if int(words[2]) != flops:
                    fail(f"{path}:{number}: chain {words[1]} ends after {flops} flops, not {words[2]}")
                chains.append(current)
                current = None
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if current is not None:
        fail(f"{path}: chain {current['index']} has no end line")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        fail(f"{path}: the chains are not numbered 0 to {len(chains) - 1} in order")
    return chains


class Layout:
    def __init__(self, components, pins, nets, directions):
        self.components = components
        self.pin_nets = {name: net for name, (net, direction) in pins.items()}
        self.connections = {}
        self.drivers = {}
        for net, members in nets.items():
            for component, pin in members:
                if component == "PIN":
                    if pins.get(pin, (None, None))[1] == "INPUT":
                        self.drivers.setdefault(net, []).append(("PIN", pin))
                    continue
                master = components.get(component)
                if master is None:
                    fail(f"net {net} connects {component}, which is no component")
                self.connections[(component, pin)] = net
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers.setdefault(net, []).append((component, pin))

    def net(self, component, pin):
        net = self.connections.get((component, pin))
        if net is None:
            fail(f"{component} ({self.components.get(component)}) has nothing on {pin}")
        return net

    def path_to(self, net, previous):
        """Buffers and inverters from PREVIOUS, a (component, pin) or ("PIN", port), to NET, in signal order."""
        cells = []
        seen = set()
        while True:
            if net in seen:
                fail(f"net {net} lies on a loop")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                fail(f"net {net} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver == previous:
                return cells[::-1]
            component, pin = driver
            master = self.components.get(component, "")
            if pin != "Y" or not (BUFFER.match(master) or INVERTER.match(master)):
                fail(f"net {net} is driven by {component} {pin} ({master}), not by {previous[0]} {previous[1]}")
            cells.append((component, master))
            net = self.net(component, "A")


def def_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def describe(chain, layout):
    index = chain["index"]
    previous = ("PIN", chain["in"])
    segments = []
    lockups = []
    buffers = 0
    inverters = []
    bits = 0
    for kind, name, clock in chain["items"]:
        master = layout.components.get(name)
        if master is None:
            fail(f"chain {index}: {name} is not in the routed DEF")
        in_pin, out_pin = ("SI", "QN") if kind == "flop" else ("D", "Q")
        for cell, cell_master in layout.path_to(layout.net(name, in_pin), previous):
            if INVERTER.match(cell_master):
                inverters.append({"cell": def_name(cell), "master": cell_master, "after_bit": bits})
            else:
                buffers += 1
        previous = (name, out_pin)
        if kind == "flop":
            edge = FLOP_EDGE.get(master[:4])
            if edge is None:
                fail(f"chain {index}: {name} is a {master}, which is no scan flop")
            if not segments or segments[-1]["closed"]:
                segments.append({"clock": clock, "edge": edge, "flops": [], "closed": False})
            elif (segments[-1]["clock"], segments[-1]["edge"]) != (clock, edge):
                fail(f"chain {index} passes from {segments[-1]['clock']} to {clock} at {name} without a lockup latch")
            bits += 1
            segments[-1]["flops"].append(name)
        else:
            phase = LATCH_PHASE.get(master[:3])
            if phase is None or not segments:
                fail(f"chain {index}: lockup {name} is a {master} or starts the chain")
            lockups.append({"latch": def_name(name), "cell": master, "after_bit": bits, "clock": clock,
                            "transparent": phase, "name": name})
            segments[-1]["closed"] = True
    for cell, cell_master in layout.path_to(layout.pin_nets.get(chain["out"], chain["out"]), previous):
        if INVERTER.match(cell_master):
            inverters.append({"cell": def_name(cell), "master": cell_master, "after_bit": bits})
        else:
            buffers += 1
    if not segments or len(segments) != len(lockups) + 1:
        fail(f"chain {index} holds no flop or ends on a lockup latch")

    for number, lockup in enumerate(lockups):
        before, after = segments[number], segments[number + 1]
        lockup["launch"] = {"clock": before["clock"], "edge": before["edge"]}
        lockup["capture"] = {"clock": after["clock"], "edge": after["edge"]}
    described = []
    first = 1
    for number, segment in enumerate(segments, 1):
        count = len(segment["flops"])
        segment["name"] = f"chain_{index}" if len(segments) == 1 else f"chain_{index}_segment_{number}"
        described.append({"def_chain": segment["name"], "clock": segment["clock"], "edge": segment["edge"],
                          "length": count, "first_bit": first, "last_bit": first + count - 1,
                          "first": def_name(segment["flops"][0]), "last": def_name(segment["flops"][-1])})
        first += count
    inversions = bits + len(inverters)
    summary = {"chain": index, "scan_in": chain["in"], "scan_out": chain["out"], "length": bits,
               "segments": described,
               "lockups": [{key: value for key, value in lockup.items() if key != "name"} for lockup in lockups],
               "buffers": buffers, "inverters": inverters, "inversions": inversions,
               "parity": "inverting" if inversions % 2 else "non-inverting"}
    return summary, segments, lockups


def write_scan_def(path, header, described):
    lines = [header[keyword] for keyword in HEADER]
    count = sum(len(segments) for chain, segments, lockups in described)
    lines += ["", f"SCANCHAINS {count} ;"]
    for chain, segments, lockups in described:
        for number, segment in enumerate(segments):
            start = f"PIN {chain['scan_in']}" if number == 0 else f"{lockups[number - 1]['name']} Q"
            stop = f"PIN {chain['scan_out']}" if number == len(segments) - 1 else f"{lockups[number]['name']} D"
            lines += [f"    - {segment['name']}",
                      f"      + PARTITION {segment['clock']}_{segment['edge']} MAXBITS {len(segment['flops'])}",
                      f"      + START {start}",
                      "      + ORDERED"]
            lines += [f"        {flop} ( IN SI ) ( OUT QN )" for flop in segment["flops"]]
            lines.append(f"      + STOP {stop} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="routed_def", required=True, help="routed DEF")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch step")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells and macros, for pin directions")
    parser.add_argument("--scan-def", required=True, help="scan DEF to write")
    parser.add_argument("--chain-file", required=True, help="chain file to write")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    header, components, pins, nets = read_def(args.routed_def)
    layout = Layout(components, pins, nets, directions)
    chains = read_chains(args.chains)
    described = []
    for chain in chains:
        described.append(describe(chain, layout))

    design = header["DESIGN"].split()[1]
    write_scan_def(args.scan_def, header, described)
    with open(args.chain_file, "w") as handle:
        json.dump({"design": design, "scan_enable": {"port": "scan_en", "active": "high"},
                   "chains": [summary for summary, segments, lockups in described]}, handle, indent=2)
        handle.write("\n")
    for summary, segments, lockups in described:
        print(f"chain {summary['chain']}: {summary['length']} flops in {len(segments)} segments, "
              f"{summary['buffers']} buffers, {len(summary['inverters'])} inverters, {summary['parity']}")
    print(f"scan_def: {len(described)} chains, {sum(len(segments) for summary, segments, lockups in described)} "
          f"scan DEF chains in {args.scan_def}")


if __name__ == "__main__":
    main()
