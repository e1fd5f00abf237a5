#!/usr/bin/env python3
"""Turn an output port of a flat gate netlist into an inner wire."""
import re
import sys


def drop_port(text, module, port):
    header = re.compile(rf"(\bmodule\s+{re.escape(module)}\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"module {module} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        raise SystemExit(f"{module} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_port.py NETLIST MODULE PORT")
    path, module, port = sys.argv[1:]
    with open(path) as netlist:
        text = netlist.read()
    with open(path, "w") as netlist:
        netlist.write(drop_port(text, module, port))


if __name__ == "__main__":
    main()
