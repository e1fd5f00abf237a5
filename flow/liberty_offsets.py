#!/usr/bin/env python3
"""Raise a block timing model's setup and hold arcs to the block's own timer where the model is easier.

The timing model writer times some paths differently from the timer that signs the block off (a
full adder's carry-to-sum arc among them). For every input constraint arc whose value at zero
slews is easier to meet than the requirement that the timer gives (smaller, for setup and hold
alike) by more than the threshold, the arc's whole table is raised by the difference. Arcs where
the model is harder are left as written. The output lists each raised arc, and the model's header
comment states them, so that the chip's integrator sees what was changed.
"""
import argparse
import re
import sys

# tokens: comments, strings, line continuations, marks and words, each with its offset
TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


def scan(text):
    """Groups as (kind, first argument, attributes, children, start, end) with attribute spans."""
    items = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty near offset {position}")
        if match.group(1) is None:
            items.append((match.group(0), match.start(), match.end()))
        position = match.end()
    index = 0

    def group(kind, argument, start):
        nonlocal index
        attributes, children = {}, []
        while True:
            word, word_start, _ = items[index]
            index += 1
            if word == "}":
                return {"kind": kind, "name": argument, "attributes": attributes, "children": children,
                        "start": start, "end": items[index - 1][2]}
            mark = items[index][0]
            index += 1
            if mark == ":":
                value = []
                while items[index][0] != ";":
                    value.append(items[index][0])
                    index += 1
                index += 1
                attributes[word] = (" ".join(value).strip('"'), word_start, items[index - 1][2])
                continue
            if mark != "(":
                raise ValueError(f"unexpected {mark!r} after {word} at offset {word_start}")
            arguments = []
            while items[index][0] != ")":
                if items[index][0] != ",":
                    arguments.append(items[index][0].strip('"'))
                index += 1
            index += 1
            if index < len(items) and items[index][0] == "{":
                index += 1
                children.append(group(word, arguments[0] if arguments else "", word_start))
            else:
                if index < len(items) and items[index][0] == ";":
                    index += 1
                attributes.setdefault(word, (arguments, word_start, items[index - 1][2]))

    word, start, _ = items[0]
    if word != "library" or items[1][0] != "(":
        raise ValueError("the file does not start with a library group")
    index = 2
    name = items[index][0].strip('"')
    while items[index][0] != "{":
        index += 1
    index += 1
    return group("library", name, start)


def numbers(argument):
    return [float(value) for value in argument.replace("\\", "").split(",") if value.strip()]


def walk(group, kind):
    for child in group["children"]:
        if child["kind"] == kind:
            yield child
        yield from walk(child, kind)


def corner_value(table, templates):
    """The table's value at zero related and constrained pin transitions."""
    template = templates.get(table["name"], {})
    for axis in ("index_1", "index_2"):
        source = table["attributes"].get(axis) or template.get(axis)
        if source is not None and numbers(source[0][0])[0] != 0.0:
            raise ValueError(f"table {table['name']} does not start at zero on {axis}")
    rows = table["attributes"]["values"][0]
    return numbers(rows[0])[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="Liberty timing model as the writer wrote it")
    parser.add_argument("--timer", required=True, help="the timer's requirements: port, edge, check, clock, ps, endpoint")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threshold", type=float, default=1.0, help="ps by which the model must be easier to be raised")
    args = parser.parse_args()

    text = open(args.model).read()
    library = scan(text)
    unit = library["attributes"].get("time_unit", ("1ns",))[0]
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        sys.exit(f"liberty offsets: time unit {unit} is not read")
    templates = {child["name"]: child["attributes"] for child in library["children"] if child["kind"] == "lu_table_template"}
    cells = [child for child in library["children"] if child["kind"] == "cell"]
    if len(cells) != 1:
        sys.exit(f"liberty offsets: {len(cells)} cells in {args.model}, not one")
    pins = {pin["name"]: pin for pin in walk(cells[0], "pin")}

    requirements = {}
    with open(args.timer) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"liberty offsets: unread line in {args.timer}: {line.rstrip()}")
            port, edge, check, clock, value, endpoint = fields
            key = (port, edge, check, clock)
            if key not in requirements or float(value) > requirements[key][0]:
                requirements[key] = (float(value), endpoint)
    if not requirements:
        sys.exit(f"liberty offsets: no requirement in {args.timer}")

    edits = []
    raised = []
    for (port, edge, check, clock), (value, endpoint) in sorted(requirements.items()):
        pin = pins.get(port)
        if pin is None:
            sys.exit(f"liberty offsets: the timer has {port}, the model has no such pin")
        tables = [table for timing in pin["children"] if timing["kind"] == "timing"
                  and timing["attributes"].get("timing_type", ("",))[0] == f"{check}_rising"
                  and timing["attributes"].get("related_pin", ("",))[0] == clock
                  for table in timing["children"] if table["kind"] == f"{edge}_constraint"]
        if not tables:
            sys.exit(f"liberty offsets: no {check} {edge} arc of {port} to {clock} in the model")
        for table in tables:
            model = corner_value(table, templates) * scale
            offset = value - model
            if offset <= args.threshold:
                continue
            values, start, end = table["attributes"]["values"]
            rows = [[number + offset / scale for number in numbers(row)] for row in values]
            form = ".2f" if scale == 1.0 else ".6f"
            written = "values(" + ",\\\n ".join('"' + ",".join(f"{number:{form}}" for number in row) + '"'
                                                for row in rows) + ");"
            edits.append((start, end, written))
            raised.append(f"{port} {check} {edge} to {clock}: model {model:.2f} ps, timer {value:.2f} ps "
                          f"(at {endpoint}), raised by {offset:.2f} ps")

    for start, end, written in sorted(edits, reverse=True):
        text = text[:start] + written + text[end:]
    header = "/* Arcs raised to the block's timer, where the model writer's value at zero slews was easier by more " \
             f"than {args.threshold:g} ps:\n" + "".join(f"   {line}\n" for line in raised) if raised else \
             f"/* No arc raised: no setup or hold arc easier than the block's timer by more than {args.threshold:g} ps.\n"
    # the comment goes just ahead of the library group, after the writer's own first comment
    start = library["start"]
    with open(args.out, "w") as handle:
        handle.write(text[:start] + header + "*/\n" + text[start:])
    print(f"liberty offsets: {len(requirements)} requirements read, {len(raised)} arcs raised")
    for line in raised:
        print(f"  {line}")


if __name__ == "__main__":
    main()
