"""Port declarations of a module in a gate netlist."""
import re

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;")


def declarations(netlist, top):
    """(direction, msb, lsb, name) of each port of TOP, with msb and lsb None for a scalar."""
    ports = []
    inside = False
    with open(netlist) as verilog:
        for line in verilog:
            if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule", line):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    ports.append(match.groups())
    return ports
