#!/usr/bin/env python3
"""Check that no M7 shape of a block's LEF abstract lies on a reserved M7 track, and with --closed that every
routing layer up to the supply pins is closed over the block but for the pins, with the spacing that the rules
ask around each, and for one channel along each reserved M7 track."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
RESERVED_EVERY = 4
SCALE = 10000


def fail(message):
    sys.exit(f"FAIL lef_reserved_tracks: {message}")


def routing_layers(tech_lef):
    """Width, pitch, spacing table and end-of-line rules of every routing layer, from the bottom up."""
    layers = {}
    text = re.sub(r"#[^\n]*", "", open(tech_lef).read())
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\b", text, re.M | re.S):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if not width or not pitch:
            fail(f"no WIDTH or PITCH for {name} in {tech_lef}")
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH\s.*?);", body, re.S)
        if table:
            lengths = [float(value) for value in table.group(1).split()]
            rows = []
            for row in re.split(r"\bWIDTH\b", table.group(2))[1:]:
                values = [float(value) for value in row.split()]
                if len(values) != len(lengths) + 1:
                    fail(f"unreadable spacing table of {name} in {tech_lef}")
                rows.append((values[0], values[1:]))
        else:
            plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            if not plain:
                fail(f"no SPACING for {name} in {tech_lef}")
            lengths, rows = [0.0], [(0.0, [float(plain.group(1))])]
        eol = [tuple(float(value) for value in rule)
               for rule in re.findall(r"SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)\s+WITHIN\s+([\d.]+)", body)]
        layers[name] = {"WIDTH": float(width.group(1)), "PITCH": float(pitch.group(1)), "table": (lengths, rows), "eol": eol}
    if not layers:
        fail(f"no routing layer in {tech_lef}")
    return layers


def layer_rule(tech_lef, layer):
    layers = routing_layers(tech_lef)
    if layer not in layers:
        fail(f"no layer {layer} in {tech_lef}")
    return layers[layer]


def spacing(table, width, length):
    lengths, rows = table
    column = max(index for index, value in enumerate(lengths) if value <= length + 1e-9)
    return [values[column] for low, values in rows if low <= width + 1e-9][-1]


def track_offset(tracks_tcl, layer):
    match = re.search(rf"^make_tracks {layer} -x_offset ([\d.]+) -x_pitch ([\d.]+)", open(tracks_tcl).read(), re.M)
    if not match:
        fail(f"no x tracks for {layer} in {tracks_tcl}")
    return float(match.group(1)), float(match.group(2))


def reserved_tracks(offset, pitch, wire, width):
    """Centres of the reserved tracks over a block of the given width, whose origin is the die's lower left corner.

    The checks count the tracks from the kit's track file and the abstract alone, so that a wrong track in the
    views script is caught rather than copied."""
    step = RESERVED_EVERY * pitch
    tracks = []
    while offset + len(tracks) * step - wire / 2 < width - 1e-9:
        tracks.append(offset + len(tracks) * step)
    return tracks


def read_macro(path):
    """Size, every RECT by layer (in OBS or in a pin) and the use of each pin, of the one macro in the file."""
    size = None
    name = None
    shapes = []
    uses = {}
    owner = None
    layer = None
    rule_width = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if name is not None:
                    fail(f"more than one macro in {path}")
                name = words[1]
            elif words[0] == "SIZE" and name is not None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner = f"pin {words[1]}"
                uses[words[1]] = "SIGNAL"
            elif words[0] == "USE" and owner and owner.startswith("pin "):
                uses[owner[4:]] = words[1].rstrip(";")
            elif words[0] == "OBS":
                owner = "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
                rule_width = float(words[3]) if len(words) > 3 and words[2] == "DESIGNRULEWIDTH" else None
            elif words[0] == "END" and len(words) == 1 and owner == "OBS":
                owner = None
            elif words[0] == "RECT" and layer is not None:
                numbers = [w for w in words[1:] if w != ";"]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                try:
                    x0, y0, x1, y1 = (float(w) for w in numbers)
                except ValueError:
                    fail(f"unreadable RECT at {path}:{number}")
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), owner or "?", number, rule_width))
            elif words[0] in ("POLYGON", "VIA") and owner is not None:
                fail(f"{words[0]} at {path}:{number} is not read")
    if name is None or size is None:
        fail(f"no macro with a SIZE in {path}")
    return name, size, shapes, uses


def uncovered(rects, width, height):
    """Pieces of the outline that no rectangle covers, by vertical slabs."""
    boxes = sorted((round(max(0.0, x0) * SCALE), round(max(0.0, y0) * SCALE), round(min(width, x1) * SCALE),
                    round(min(height, y1) * SCALE)) for x0, y0, x1, y1 in rects)
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    right, top = round(width * SCALE), round(height * SCALE)
    edges = sorted({0, right, *(box[0] for box in boxes), *(box[2] for box in boxes)})
    pieces = []
    active = []
    following = 0
    for a, b in zip(edges, edges[1:]):
        while following < len(boxes) and boxes[following][0] <= a:
            active.append(boxes[following])
            following += 1
        active = [box for box in active if box[2] > a]
        reach = 0
        for _, y0, _, y1 in sorted(active, key=lambda box: box[1]):
            if y0 > reach:
                pieces.append((a / SCALE, reach / SCALE, b / SCALE, y0 / SCALE))
            reach = max(reach, y1)
        if reach < top:
            pieces.append((a / SCALE, reach / SCALE, b / SCALE, top / SCALE))
    return pieces


def area(pieces):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces)


def pin_margins(rule, x0, y0, x1, y1):
    """Spacing around a pin shape that a chip wire on the pin keeps to the obstructions, across and along x."""
    narrow, length = min(x1 - x0, y1 - y0), max(x1 - x0, y1 - y0)
    side = spacing(rule["table"], max(narrow, rule["WIDTH"]), length)
    end = spacing(rule["table"], max(narrow, rule["WIDTH"]), narrow)
    for space, eol_width, _ in rule["eol"]:
        if narrow < eol_width:
            end = max(end, space)
    return (side, end) if x1 - x0 < y1 - y0 else (end, side)


def separation(a, b):
    """Gap between two rectangles and their parallel run, or None where they overlap."""
    dx = max(b[0] - a[2], a[0] - b[2])
    dy = max(b[1] - a[3], a[1] - b[3])
    if dx < -1e-9 and dy < -1e-9:
        return None
    if dy < -1e-9:
        return dx, min(a[3], b[3]) - max(a[1], b[1])
    if dx < -1e-9:
        return dy, min(a[2], b[2]) - max(a[0], b[0])
    return math.hypot(max(dx, 0.0), max(dy, 0.0)), 0.0


def crowding(rule, targets, obstructions):
    """Obstructions on or closer to a target (a pin or a reserved wire) than the rules ask at their width."""
    cell = 2.0
    bins = defaultdict(list)
    for index, (box, _) in enumerate(targets):
        for i in range(int(box[0] // cell), int(box[2] // cell) + 1):
            for j in range(int(box[1] // cell), int(box[3] // cell) + 1):
                bins[i, j].append(index)
    reach = max(max(values) for _, values in rule["table"][1]) + max((space for space, *_ in rule["eol"]), default=0.0)
    covering, crowded = [], []
    for x0, y0, x1, y1, owner, number, rule_width in obstructions:
        near = set()
        for i in range(int((x0 - reach) // cell), int((x1 + reach) // cell) + 1):
            for j in range(int((y0 - reach) // cell), int((y1 + reach) // cell) + 1):
                near.update(bins.get((i, j), ()))
        shape_width = rule_width if rule_width is not None else min(x1 - x0, y1 - y0)
        for index in sorted(near):
            box, label = targets[index]
            found = separation(box, (x0, y0, x1, y1))
            if found is None:
                covering.append((label, owner, x0, y0, x1, y1, number))
                continue
            gap, run = found
            target_width = min(box[2] - box[0], box[3] - box[1])
            needed = spacing(rule["table"], max(shape_width, target_width), run)
            for space, eol_width, within in rule["eol"]:
                if shape_width < eol_width and gap < within:
                    needed = max(needed, space)
            if gap < needed - 1e-6:
                crowded.append((label, gap, needed, shape_width, owner, x0, y0, x1, y1, number))
    return covering, crowded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--tracks", default=os.path.join(PLATFORM, "openRoad", "make_tracks.tcl"))
    parser.add_argument("--layer", default="M7", help="layer of the reserved tracks")
    parser.add_argument("--closed", action="store_true",
                        help="also ask that every routing layer up to the supply pins be closed over the block but "
                             "for the pins and a channel along each reserved track, with the spacing the rules ask")
    args = parser.parse_args()
    for path in (args.lef, args.tech_lef, args.tracks):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    rules = routing_layers(args.tech_lef)
    if args.layer not in rules:
        fail(f"no layer {args.layer} in {args.tech_lef}")
    rule = rules[args.layer]
    offset, pitch = track_offset(args.tracks, args.layer)
    if abs(pitch - rule["PITCH"]) > 1e-9:
        fail(f"track pitch {pitch} differs from the layer's {rule['PITCH']}")
    name, (width, height), all_shapes, uses = read_macro(args.lef)
    shapes = [shape[1:] for shape in all_shapes if shape[0] == args.layer]
    half = rule["WIDTH"] / 2
    step = RESERVED_EVERY * pitch
    tracks = reserved_tracks(offset, pitch, rule["WIDTH"], width)

    # a shape takes a track when it overlaps the wire that the track carries
    taken = []
    closest = None
    for x0, y0, x1, y1, owner, number, _ in shapes:
        first = max(0, int((x0 - half - offset) // step))
        for index in range(first, len(tracks)):
            centre = tracks[index]
            if centre - half >= x1 - 1e-6:
                break
            if centre + half > x0 + 1e-6 and y1 > y0:
                taken.append((index, centre, x0, y0, x1, y1, owner, number))
        for centre in tracks[max(0, first - 1):first + 2]:
            gap = max(x0 - (centre + half), (centre - half) - x1)
            if gap >= -1e-6 and (closest is None or gap < closest):
                closest = gap

    print(f"{name}: {width} x {height} um, {len(shapes)} {args.layer} shapes, {len(tracks)} reserved tracks "
          f"(offset {offset}, every {step:.3f} um, wire {rule['WIDTH']} um)")
    if closest is not None:
        print(f"closest {args.layer} shape to a reserved wire: {max(0.0, closest):.3f} um "
              f"(layer spacing {spacing(rule['table'], 0.0, 0.0)} um)")
    for index, centre, x0, y0, x1, y1, owner, number in taken[:20]:
        print(f"on track {RESERVED_EVERY * index} at x {centre:.3f}: {owner} RECT {x0} {y0} {x1} {y1} (line {number})")
    if not shapes:
        fail(f"no {args.layer} shape in {args.lef}, so the block's own wires are not shown")
    if taken:
        fail(f"{len(taken)} {args.layer} shapes on reserved tracks ({len({t[0] for t in taken})} tracks)")
    if not args.closed:
        print(f"PASS lef_reserved_tracks: all {len(tracks)} reserved {args.layer} tracks are free over the whole block")
        return

    # every routing layer up to the supply pins' top layer
    names = list(rules)
    supply = [shape for shape in all_shapes if shape[5].startswith("pin ") and uses[shape[5][4:]] in ("POWER", "GROUND")]
    if not supply:
        fail(f"no supply pin in {args.lef}, so the block's top layer is not known")
    top = max(names.index(shape[0]) for shape in supply if shape[0] in rules)
    layers = names[:top + 1]
    strays = sorted({shape[0] for shape in all_shapes if shape[0] in rules and names.index(shape[0]) > top})
    if strays:
        fail(f"shapes on {', '.join(strays)}, above the supply pins' layer {names[top]}")

    # channel along each reserved track, as wide as a whole-height default wire needs
    wire = rule["WIDTH"]
    clearance = spacing(rule["table"], wire, height)
    for space, eol_width, within in rule["eol"]:
        if eol_width > wire and within > clearance:
            clearance = max(clearance, space)
    channel = half + clearance
    print(f"channel {2 * channel:.3f} um along each reserved {args.layer} track (wire {wire} um, spacing {clearance} um)")

    misses = []
    figures = []
    for layer in layers:
        layer_rules = rules[layer]
        obstructions = [shape[1:] for shape in all_shapes if shape[0] == layer and shape[5] == "OBS"]
        pins = [shape[1:] for shape in all_shapes if shape[0] == layer and shape[5].startswith("pin ")]
        openings = []
        targets = []
        for x0, y0, x1, y1, owner, number, _ in pins:
            across, along = pin_margins(layer_rules, x0, y0, x1, y1)
            openings.append((x0 - across, y0 - along, x1 + across, y1 + along))
            targets.append(((x0, y0, x1, y1), f"{owner} (line {number})"))
        if layer == args.layer:
            openings += [(centre - channel, 0.0, centre + channel, height) for centre in tracks]
            targets += [((centre - half, 0.0, centre + half, height), f"track {RESERVED_EVERY * index}")
                        for index, centre in enumerate(tracks)]
        boxes = [shape[:4] for shape in obstructions]
        bare = area(uncovered(boxes, width, height))
        open_pieces = uncovered(boxes + openings, width, height)
        open_area = area(open_pieces)
        covering, crowded = crowding(layer_rules, targets, obstructions)
        share = 100.0 * (1.0 - bare / (width * height))
        figures.append((layer, share, open_area))
        covered = len({item[0] for item in covering})
        hemmed = len({item[0] for item in crowded} - {item[0] for item in covering})
        print(f"{layer}: {len(obstructions)} obstructions over {share:.2f}% of the outline, {len(pins)} pin shapes; "
              f"open off the pins and channels: {len(open_pieces)} pieces, {open_area:.3f} um2; "
              f"{covered} pins or reserved wires under an obstruction, {hemmed} more with one closer than the rules ask")
        for x0, y0, x1, y1 in open_pieces[:5]:
            print(f"{layer} open at x {x0:.4f} to {x1:.4f}, y {y0:.4f} to {y1:.4f}")
        for label, owner, x0, y0, x1, y1, number in covering[:5]:
            print(f"{layer} {owner} RECT {x0} {y0} {x1} {y1} (line {number}) covers {label}")
        for label, gap, needed, shape_width, owner, x0, y0, x1, y1, number in crowded[:5]:
            print(f"{layer} beside {label}: {owner} RECT {x0} {y0} {x1} {y1} (line {number}) is {gap:.3f} um away, "
                  f"the rules ask {needed} um at width {shape_width:.3f} um")
        if open_pieces:
            misses.append(f"{layer} open in {len(open_pieces)} pieces ({open_area:.3f} um2)")
        if covered:
            misses.append(f"{layer} {covered} pins or reserved wires under an obstruction")
        if hemmed:
            misses.append(f"{layer} {hemmed} pins or reserved wires with an obstruction closer than the rules ask")

    if misses:
        fail("not closed: " + "; ".join(misses))
    print(f"PASS lef_reserved_tracks: all {len(tracks)} reserved {args.layer} tracks are free, and {layers[0]} to "
          f"{layers[-1]} are closed over the block but for the pins and a channel of {2 * channel:.3f} um along each "
          f"reserved {args.layer} track")


if __name__ == "__main__":
    main()
