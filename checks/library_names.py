#!/usr/bin/env python3
"""Check that no two levels define the same cell, via, site or library name outside the kit and the macros."""
import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
KIT_LEF = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
KIT_GDS = [os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
TECH_LEF = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
MACROS = ["fakeram_256x128", "fakeram7_128x64"]
SHOWN = 20

NAMESPACE = {"gds cell": "cell", "lef macro": "cell", "liberty cell": "cell", "module": "cell",
             "lef via": "via", "lef site": "site", "liberty library": "library"}

# gds record types
HEADER = 0x00
ENDLIB = 0x04
STRNAME = 0x06


def fail(message):
    print(f"FAIL library_names: {message}")
    sys.exit(1)


def readable(path, view):
    if not os.path.isfile(path):
        fail(f"no {view} {path}")
    return path


def gds_names(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if len(data) < 4 or data[2] != HEADER:
        fail(f"{path} does not start with a GDS HEADER record")

    # about 25 million records in a routed block, so the loop is kept to bare indexing
    names = []
    position = 0
    end = len(data) - 3
    while position < end:
        length = data[position] << 8 | data[position + 1]
        kind = data[position + 2]
        if length < 4:
            fail(f"{path} has a record of {length} bytes at byte {position}")
        if kind == STRNAME:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        elif kind == ENDLIB:
            return names
        position += length
    fail(f"{path} ends at byte {len(data)} without an ENDLIB record")


def lef_names(path):
    text = open(readable(path, "LEF"), errors="replace").read()
    text = re.sub(r'("[^"\n]*")|#[^\n]*', lambda match: match.group(1) or "", text)
    tokens = iter(re.findall(r'"[^"]*"|[^\s"]+', text))
    names = []
    kinds = {"MACRO": "lef macro", "VIA": "lef via", "SITE": "lef site"}
    for token in tokens:
        # skip every named block to its END because the SITE and VIA lines in a macro are references
        if token in kinds or token in ("LAYER", "VIARULE", "NONDEFAULTRULE"):
            name = next(tokens, "")
            if token in kinds:
                names.append((kinds[token], name))
            closing = ("END", name)
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            closing = ("END", token)
        else:
            continue
        if not skip_to(tokens, closing):
            fail(f"{path} ends inside {token} {closing[1]}")
    return names


def skip_to(tokens, closing):
    recent = ()
    for token in tokens:
        recent = (recent + (token,))[-2:]
        if recent == closing:
            return True
    return False


def liberty_names(path):
    text = open(readable(path, "Liberty file"), errors="replace").read()
    names = []
    depth = 0
    for match in re.finditer(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\b(library|cell)\s*\(\s*"?([^"\s)]*)"?\s*\)\s*\{|[{}]',
                             text, re.S):
        token = match.group(0)
        if match.group(1) == "library" and depth == 0:
            names.append(("liberty library", match.group(2)))
        elif match.group(1) == "cell" and depth == 1:
            names.append(("liberty cell", match.group(2)))
        if token.endswith("{"):
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                fail(f"{path} closes a group it never opened")
    if depth:
        fail(f"{path} ends with {depth} groups open")
    if not any(kind == "liberty library" for kind, name in names):
        fail(f"no library group in {path}")
    return names


def verilog_names(path):
    text = open(readable(path, "netlist"), errors="replace").read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    names = [("module", name.lstrip("\\")) for name in re.findall(r"\b(?:macro)?module\s+(\\\S+|[A-Za-z_][\w$]*)", text)]
    if not names:
        fail(f"no module in {path}")
    return names


def level_views(name, directory, others):
    views = {"gds": os.path.join(directory, f"{name}.gds"), "lef": os.path.join(directory, f"{name}.lef"),
             "netlist": os.path.join(directory, f"{name}.v")}
    for view, path in views.items():
        readable(path, view if view == "netlist" else view.upper())

    # leave out the files of a longer level name in the same folder, because tdc_*.lib also matches tdc_q128_TT.lib
    liberty = []
    for path in sorted(glob.glob(os.path.join(directory, glob.escape(name) + "_*.lib"))):
        base = os.path.basename(path)
        if not any(other.startswith(name + "_") and base.startswith(other + "_") for other in others):
            liberty.append(path)
    if not liberty:
        fail(f"no Liberty file {name}_*.lib in {directory}")
    views["liberty"] = liberty
    return views


def level_names(views):
    names = {}
    found = [("gds cell", name) for name in gds_names(views["gds"])]
    macros = lef_names(views["lef"])
    if not any(kind == "lef macro" for kind, name in macros):
        fail(f"no MACRO in {views['lef']}")
    found += macros + verilog_names(views["netlist"])
    for path in views["liberty"]:
        found += liberty_names(path)
    for kind, name in found:
        names.setdefault((NAMESPACE[kind], name), set()).add(kind)
    return names


def kit_names(lef_files, gds_files, macros):
    allowed = {("cell", name) for name in macros}
    for path in lef_files:
        allowed.update((NAMESPACE[kind], name) for kind, name in lef_names(readable(path, "kit LEF")))
    for path in gds_files:
        allowed.update(("cell", name) for name in gds_names(readable(path, "kit GDS")))
    return allowed


def describe(levels, definers):
    kinds = [" and ".join(sorted(definers[level])) for level in levels]
    if len(set(kinds)) == 1:
        return f"{kinds[0]} in {'both' if len(levels) == 2 else 'all ' + str(len(levels))}"
    return ", ".join(f"{kind} in {level}" for kind, level in zip(kinds, levels))


def main():
    parser = argparse.ArgumentParser()
    parser.error = fail
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DIR",
                        help="a level and the folder of its hand-off views")
    parser.add_argument("--macro", action="append", help="a macro that every level may hold")
    parser.add_argument("--kit-lef", action="append", help="a standard cell LEF")
    parser.add_argument("--kit-gds", action="append", help="a standard cell GDS library")
    parser.add_argument("--tech-lef", action="append", help="the technology LEF")
    args = parser.parse_args()

    levels = {}
    for argument in args.level:
        name, equals, directory = argument.partition("=")
        if not name or not equals or not directory:
            fail(f"--level {argument} is not NAME=DIR")
        if name in levels:
            fail(f"level {name} is given twice")
        levels[name] = directory
    if len(levels) < 2:
        fail(f"{len(levels)} levels given, at least two are needed")

    # kit and macros
    lef_files = (args.kit_lef or KIT_LEF) + (args.tech_lef or TECH_LEF)
    allowed = kit_names(lef_files, args.kit_gds or KIT_GDS, args.macro or MACROS)

    # names of each level
    names = {}
    for name, directory in levels.items():
        views = level_views(name, directory, [other for other in levels if other != name])
        names[name] = level_names(views)

    # names defined by two levels
    definers = {}
    for level, found in names.items():
        for key, kinds in found.items():
            if key not in allowed:
                definers.setdefault(key, {})[level] = kinds
    clashes = sorted((key, found) for key, found in definers.items() if len(found) > 1)
    for (namespace, name), found in clashes[:SHOWN]:
        order = [level for level in levels if level in found]
        print(f"{', '.join(order)}: {namespace} {name} ({describe(order, found)})")
    if len(clashes) > SHOWN:
        print(f"... and {len(clashes) - SHOWN} more")

    total = sum(len(found) for found in names.values())
    counts = ", ".join(f"{level} ({len(found)})" for level, found in names.items())
    if clashes:
        fail(f"{len(clashes)} names defined by two levels outside the kit and the macros, of {total} names of {counts} read")
    print(f"PASS library_names: {total} names of {counts} read, none defined by two levels outside the kit and the macros")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(error)
