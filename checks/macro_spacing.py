#!/usr/bin/env python3
"""Check that neighbouring macros keep the layers' spacing between their pins and obstructions."""
import argparse
import itertools
import math
import re
import sys


def fail(message):
    sys.exit(f"FAIL macro_spacing: {message}")


def layer_rules(tech_lef):
    """Largest edge-to-edge spacing of each routing layer: plain, end-of-line and corner rules."""
    rules = {}
    text = open(tech_lef).read()
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE ROUTING\s*;", body, re.M):
            continue
        values = [float(v) for v in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
        for prop in re.findall(r"PROPERTY LEF58_(?:SPACING|CORNERSPACING)\s+\"(.*?)\"", body, re.S):
            values += [float(v) for v in re.findall(r"\bSPACING\s+([\d.]+)", prop)]
        # a width table is read at its largest entry, which holds for any two shapes
        table = re.search(r"^\s*SPACINGTABLE(.*?);", body, re.M | re.S)
        if table:
            values += [float(v) for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)) for v in row.split()[1:]]
        if values:
            rules[name] = max(values)
    if not rules:
        fail(f"no routing layer in {tech_lef}")
    return rules


def read_macros(paths):
    """{master: (width, height, [(layer, owner, x0, y0, x1, y1)])} for every CLASS BLOCK macro."""
    macros = {}
    for path in paths:
        name = None
        owner = None
        layer = None
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "block": False, "shapes": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macros[name]["block"] = True
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner = f"pin {words[1]}"
            elif words[0] == "OBS":
                owner = "obstruction"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = words[1:]
                if numbers[0] == "MASK":
                    numbers = numbers[2:]
                try:
                    x0, y0, x1, y1 = (float(v) for v in numbers[:4])
                except ValueError:
                    fail(f"unreadable RECT at {path}:{number}")
                macros[name]["shapes"].append((layer, owner, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "PATH") and owner is not None:
                fail(f"{words[0]} at {path}:{number} is not read")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    blocks = {k: v for k, v in macros.items() if v["block"]}
    for master, macro in blocks.items():
        if macro["size"] is None:
            fail(f"macro {master} has no SIZE")
    return blocks


def placed_macros(def_path, masters):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"no UNITS or COMPONENTS in {def_path}")
    dbu = float(units.group(1))
    placed = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in masters:
            continue
        where = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not where:
            fail(f"macro {words[1]} is not placed in {def_path}")
        placed.append((words[1], words[2], int(where.group(1)) / dbu, int(where.group(2)) / dbu, where.group(3)))
    return placed


def transform(shape, size, x, y, orient):
    layer, owner, x0, y0, x1, y1 = shape
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        fail(f"orientation {orient} is not handled")
    return layer, owner, box[0] + x, box[1] + y, box[2] + x, box[3] + y


def gap(a, b):
    dx = max(0.0, a[2] - b[4], b[2] - a[4])
    dy = max(0.0, a[3] - b[5], b[3] - a[5])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF, once a file")
    parser.add_argument("--reach", type=float, default=1.0, help="macros closer than this (um) are compared")
    args = parser.parse_args()

    rules = layer_rules(args.tech_lef)
    macros = read_macros(args.lef)
    placed = placed_macros(args.def_path, macros)
    if not placed:
        fail(f"no macro of {sorted(macros)} in {args.def_path}")

    shapes = {}
    outline = {}
    for name, master, x, y, orient in placed:
        size = macros[master]["size"]
        outline[name] = (None, None, x, y, x + size[0], y + size[1])
        shapes[name] = [transform(s, size, x, y, orient) for s in macros[master]["shapes"]]

    misses = 0
    pairs = 0
    for a, b in itertools.combinations(sorted(shapes), 2):
        if gap(outline[a], outline[b]) > args.reach:
            continue
        pairs += 1
        for shape in shapes[a] + shapes[b]:
            if shape[0] not in rules:
                fail(f"no spacing rule for {shape[0]}, a layer of {a} or {b}")
        nearest = {}
        for sa in shapes[a]:
            if gap(sa, outline[b]) > args.reach:
                continue
            for sb in shapes[b]:
                if sb[0] != sa[0]:
                    continue
                distance = gap(sa, sb)
                if sa[0] not in nearest or distance < nearest[sa[0]][0]:
                    nearest[sa[0]] = (distance, sa[1], sb[1])
        if not nearest:
            print(f"{a} and {b}: {gap(outline[a], outline[b]):.3f} um apart, no shapes on one layer within {args.reach} um")
        for layer, (distance, owner_a, owner_b) in sorted(nearest.items()):
            ok = distance >= rules[layer] - 1e-6
            misses += not ok
            print(f"{'ok  ' if ok else 'MISS'} {a} {owner_a} and {b} {owner_b} on {layer}: "
                  f"{distance:.3f} um, rule {rules[layer]:.3f} um")

    print(f"macro_spacing: {pairs} neighbouring pairs within {args.reach} um, {misses} below a layer's spacing")
    if misses:
        fail(f"{misses} shapes of neighbouring macros are closer than the layer's spacing")
    print("PASS macro_spacing")


if __name__ == "__main__":
    main()
