#!/usr/bin/env python3
"""Check that no M7 shape of a block's LEF abstract lies on a reserved M7 track."""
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


def track_offset(tracks_tcl, layer):
    match = re.search(rf"^make_tracks {layer} -x_offset ([\d.]+) -x_pitch ([\d.]+)", open(tracks_tcl).read(), re.M)
    if not match:
        sys.exit(f"FAIL lef_reserved_tracks: no x tracks for {layer} in {tracks_tcl}")
    return float(match.group(1)), float(match.group(2))


def read_macro(path, layer):
    """Size and every RECT on the layer, in OBS or in a pin, of the one macro in the file."""
    size = None
    name = None
    shapes = []
    owner = None
    on_layer = False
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
                shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), owner or "?", number))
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
    for x0, y0, x1, y1, owner, number in shapes:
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
    print(f"PASS lef_reserved_tracks: all {len(tracks)} reserved {args.layer} tracks are free over the whole block")


if __name__ == "__main__":
    main()
