#!/usr/bin/env python3
"""Check that no M7 shape of a block's LEF abstract lies on a reserved M7 track, and with --closed that M7 is
closed over the block but for one channel along each reserved track, wide enough for a default wire."""
import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
RESERVED_EVERY = 4


def layer_rule(tech_lef, layer):
    text = open(tech_lef).read()
    match = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL lef_reserved_tracks: no layer {layer} in {tech_lef}")
    rule = {}
    for key in ("PITCH", "WIDTH", "SPACING"):
        value = re.search(rf"^\s*{key}\s+([\d.]+)\s*;", match.group(1), re.M)
        if not value:
            sys.exit(f"FAIL lef_reserved_tracks: no {key} for {layer} in {tech_lef}")
        rule[key] = float(value.group(1))
    return rule


def spacing_rules(tech_lef, layer):
    """Spacing table rows (width, spacing by run length) and end-of-line rules (space, width, within)."""
    text = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", open(tech_lef).read(), re.M | re.S).group(1)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH\s.*?);", text, re.S)
    if table:
        lengths = [float(value) for value in table.group(1).split()]
        rows = []
        for row in re.split(r"\bWIDTH\b", table.group(2))[1:]:
            values = [float(value) for value in row.split()]
            if len(values) != len(lengths) + 1:
                sys.exit(f"FAIL lef_reserved_tracks: unreadable spacing table of {layer} in {tech_lef}")
            rows.append((values[0], values[1:]))
    else:
        lengths, rows = [0.0], [(0.0, [layer_rule(tech_lef, layer)["SPACING"]])]
    eol = [tuple(float(value) for value in match)
           for match in re.findall(r"SPACING\s+([\d.]+)\s+ENDOFLINE\s+([\d.]+)\s+WITHIN\s+([\d.]+)", text)]
    return lengths, rows, eol


def spacing(table, width, length):
    lengths, rows = table
    column = max(index for index, value in enumerate(lengths) if value <= length + 1e-9)
    return [values[column] for low, values in rows if low <= width + 1e-9][-1]


def track_offset(tracks_tcl, layer):
    match = re.search(rf"^make_tracks {layer} -x_offset ([\d.]+) -x_pitch ([\d.]+)", open(tracks_tcl).read(), re.M)
    if not match:
        sys.exit(f"FAIL lef_reserved_tracks: no x tracks for {layer} in {tracks_tcl}")
    return float(match.group(1)), float(match.group(2))


def openings(shapes, channels, width, height):
    """Pieces of the die not covered by a shape and outside every channel, in 0.1 nm."""
    scale = 10000
    boxes = sorted((round(max(0.0, x0) * scale), round(min(width, x1) * scale), round(max(0.0, y0) * scale),
                    round(min(height, y1) * scale)) for x0, y0, x1, y1, *_ in shapes)
    boxes = [box for box in boxes if box[0] < box[1] and box[2] < box[3]]
    lanes = [(round(max(0.0, a) * scale), round(min(width, b) * scale)) for a, b in channels]
    top = round(height * scale)
    edges = sorted({0, round(width * scale), *(x for box in boxes for x in box[:2]), *(x for lane in lanes for x in lane)})
    found = []
    active = []
    following = 0
    lane = 0
    for a, b in zip(edges, edges[1:]):
        while following < len(boxes) and boxes[following][0] <= a:
            active.append(boxes[following])
            following += 1
        active = [box for box in active if box[1] > a]
        while lane < len(lanes) and lanes[lane][1] <= a:
            lane += 1
        if lane < len(lanes) and lanes[lane][0] <= a:
            continue
        reach = 0
        for _, _, y0, y1 in sorted(active, key=lambda box: box[2]):
            if y0 > reach:
                found.append((a / scale, b / scale, reach / scale, y0 / scale))
            reach = max(reach, y1)
        if reach < top:
            found.append((a / scale, b / scale, reach / scale, top / scale))
    return found


def read_macro(path, layer):
    """Size and every RECT on the layer, in OBS or in a pin, of the one macro in the file."""
    size = None
    name = None
    shapes = []
    owner = None
    on_layer = False
    rule_width = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if name is not None:
                    sys.exit(f"FAIL lef_reserved_tracks: more than one macro in {path}")
                name = words[1]
            elif words[0] == "SIZE" and name is not None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner = f"pin {words[1]}"
            elif words[0] == "OBS":
                owner = "OBS"
            elif words[0] == "LAYER":
                on_layer = words[1] == layer
                rule_width = float(words[3]) if len(words) > 3 and words[2] == "DESIGNRULEWIDTH" else None
            elif words[0] == "END" and len(words) == 1 and owner == "OBS":
                owner = None
            elif words[0] == "RECT" and on_layer:
                numbers = [w for w in words[1:] if w != ";"]
                if numbers and numbers[0] == "MASK":
                    numbers = numbers[2:]
                try:
                    x0, y0, x1, y1 = (float(w) for w in numbers)
                except ValueError:
                    sys.exit(f"FAIL lef_reserved_tracks: unreadable RECT at {path}:{number}")
                shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), owner or "?", number, rule_width))
            elif words[0] in ("POLYGON", "VIA") and on_layer:
                sys.exit(f"FAIL lef_reserved_tracks: {words[0]} on {layer} at {path}:{number} is not read")
    if name is None or size is None:
        sys.exit(f"FAIL lef_reserved_tracks: no macro with a SIZE in {path}")
    return name, size, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--tracks", default=os.path.join(PLATFORM, "openRoad", "make_tracks.tcl"))
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--closed", action="store_true",
                        help="also ask that the layer be closed over the block but for one channel along each "
                             "reserved track, wide enough for a default wire at the spacing the rules ask")
    args = parser.parse_args()
    for path in (args.lef, args.tech_lef, args.tracks):
        if not os.path.isfile(path):
            sys.exit(f"FAIL lef_reserved_tracks: no file {path}")

    rule = layer_rule(args.tech_lef, args.layer)
    offset, pitch = track_offset(args.tracks, args.layer)
    if abs(pitch - rule["PITCH"]) > 1e-9:
        sys.exit(f"FAIL lef_reserved_tracks: track pitch {pitch} differs from the layer's {rule['PITCH']}")
    name, (width, height), shapes = read_macro(args.lef, args.layer)
    half = rule["WIDTH"] / 2
    step = RESERVED_EVERY * pitch

    # the macro's origin is the die's lower left corner, so track k sits at offset + k * step
    tracks = []
    k = 0
    while offset + k * step - half < width:
        tracks.append(offset + k * step)
        k += 1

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
        print(f"closest {args.layer} shape to a reserved wire: {max(0.0, closest):.3f} um (layer spacing {rule['SPACING']} um)")
    for index, centre, x0, y0, x1, y1, owner, number in taken[:20]:
        print(f"on track {RESERVED_EVERY * index} at x {centre:.3f}: {owner} RECT {x0} {y0} {x1} {y1} (line {number})")
    if not shapes:
        sys.exit(f"FAIL lef_reserved_tracks: no {args.layer} shape in {args.lef}, so the block's own wires are not shown")
    if taken:
        sys.exit(f"FAIL lef_reserved_tracks: {len(taken)} {args.layer} shapes on reserved tracks "
                 f"({len({t[0] for t in taken})} tracks)")
    if not args.closed:
        print(f"PASS lef_reserved_tracks: all {len(tracks)} reserved {args.layer} tracks are free over the whole block")
        return

    # channel along each reserved track, as wide as a whole-height default wire needs
    lengths, rows, eol = spacing_rules(args.tech_lef, args.layer)
    table = (lengths, rows)
    wire = rule["WIDTH"]
    clearance = spacing(table, wire, height)
    for space, eol_width, within in eol:
        if eol_width > wire and within > clearance:
            clearance = max(clearance, space)
    channel = half + clearance
    open_pieces = openings(shapes, [(centre - channel, centre + channel) for centre in tracks], width, height)
    area = sum((b - a) * (y1 - y0) for a, b, y0, y1 in open_pieces)
    print(f"channel {2 * channel:.3f} um along each reserved track (wire {wire} um, spacing {clearance} um); "
          f"{args.layer} open off the channels: {len(open_pieces)} pieces, {area:.3f} um2")
    for a, b, y0, y1 in open_pieces[:10]:
        track = RESERVED_EVERY * int((a - offset) // step)
        print(f"open at x {a:.4f} to {b:.4f}, y {y0:.4f} to {y1:.4f}, east of reserved track {track}")

    # every shape keeps from a reserved wire the spacing of its width, or of its design-rule width
    crowded = []
    for x0, y0, x1, y1, owner, number, rule_width in shapes:
        first = max(0, int((x0 - half - offset) // step))
        shape_width = rule_width if rule_width is not None else min(x1 - x0, y1 - y0)
        for centre in tracks[max(0, first - 1):first + 3]:
            gap = max(x0 - (centre + half), (centre - half) - x1)
            needed = spacing(table, max(shape_width, wire), y1 - y0)
            for space, eol_width, within in eol:
                if shape_width < eol_width and gap < within:
                    needed = max(needed, space)
            if 0 <= gap < needed - 1e-6:
                crowded.append((RESERVED_EVERY * tracks.index(centre), gap, needed, shape_width, owner, x0, y0, x1, y1, number))
    for track, gap, needed, shape_width, owner, x0, y0, x1, y1, number in crowded[:10]:
        print(f"beside track {track}: {owner} RECT {x0} {y0} {x1} {y1} (line {number}) is {gap:.3f} um from the wire, "
              f"the rules ask {needed} um at width {shape_width:.3f} um")
    if open_pieces or crowded:
        sys.exit(f"FAIL lef_reserved_tracks: {args.layer} open off the reserved channels in {len(open_pieces)} pieces "
                 f"({area:.3f} um2), {len(crowded)} shapes closer to a reserved wire than the rules ask")
    print(f"PASS lef_reserved_tracks: all {len(tracks)} reserved {args.layer} tracks are free over the whole block, "
          f"and {args.layer} is closed but for a channel of {2 * channel:.3f} um along each")


if __name__ == "__main__":
    main()
