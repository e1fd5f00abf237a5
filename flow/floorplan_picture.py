#!/usr/bin/env python3
import argparse
import os
import sys
import time

import klayout.db as db
import klayout.lay as lay

PIN_GROUPS = [
    ("cpl_", "cpl_*", 0x1f77b4),
    ("rdreq_", "rdreq_*", 0xff7f0e),
    ("hwb_", "hwb_*", 0x2ca02c),
    ("sreq_", "sreq_*", 0x8c564b),
    ("desc_", "desc_*", 0x9467bd),
    ("txd_", "txd_*", 0xbcbd22),
    ("cfg_in_", "cfg_in_*", 0xe377c2),
    ("cfg_out_", "cfg_out_*", 0x17becf),
    ("clock", "clocks, resets", 0x000000),
    ("scan_", "scan_*", 0x7f7f7f),
]
CLOCK_PINS = {"core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"}
TRUNK_COLOURS = [(0xe00000, 0xf29a9a), (0x0032ff, 0x94a8ff), (0x008c00, 0x94d494), (0xa000a0, 0xd89ad8)]
EDGE_NAMES = {"north": "DMA engine", "south": "transmit scheduler"}
ROW_FILL = 0xe3ebd2
MACRO_FILL = 0xb3c7e0
ROUTING_FILL = 0xd2d9c0
BACKGROUND = 0xffffff


def pin_group(name):
    if name in CLOCK_PINS:
        return "clock"
    for prefix, _, _ in PIN_GROUPS:
        if name.startswith(prefix):
            return prefix
    return "other"


def read_lefs(paths):
    sizes = {}
    blocks = set()
    directions = {}
    widths = {}
    site_height = None
    for path in paths:
        macro = layer = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro is None:
                    if key == "SITE" and len(words) == 2:
                        site = words[1]
                    elif key == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif key == "WIDTH" and layer is not None:
                        widths.setdefault(layer, float(words[1]))
                    elif key == "SIZE" and site is not None:
                        site_height = float(words[3])
                        site = None
                elif key == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif key == "PIN":
                    pin = words[1]
                    directions[macro][pin] = ["INPUT", "SIGNAL"]
                elif key == "DIRECTION" and pin is not None:
                    directions[macro][pin][0] = words[1]
                elif key == "USE" and pin is not None:
                    directions[macro][pin][1] = words[1]
                elif key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif key == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    return sizes, blocks, directions, widths, site_height


def statements(lines, end):
    tokens = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", end]:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    raise SystemExit(f"floorplan picture: DEF ends inside {end}")


class Design:
    def __init__(self):
        self.dbu = None
        self.name = None
        self.die = None
        self.rows = []
        self.masters = {}
        self.placements = []
        self.pins = []
        self.loads = {}
        self.driven = {}
        self.port_nets = {}
        self.upper_wires = {}


def read_wiring(tokens, position, half_widths, wire_layers, routing, upper):
    layer = tokens[position]
    last = None
    position += 1
    while position < len(tokens) and tokens[position] not in ("+", ";"):
        token = tokens[position]
        if token == "NEW":
            layer = tokens[position + 1]
            last = None
            position += 2
        elif token in ("(", "RECT", "VIRTUAL"):
            close = tokens.index(")", position)
            if token == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and layer is not None:
                    half = half_widths[layer]
                    if layer in wire_layers:
                        routing.insert(db.Box(min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                                              max(last[0], point[0]) + half, max(last[1], point[1]) + half))
                    if layer in ("M6", "M7"):
                        upper.append((last[0], last[1], point[0], point[1]))
                last = point
            elif token == "VIRTUAL":
                last = None
            position = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif token == "TAPER":
            position += 1
        else:
            # the wire goes on from a via on another layer, which the picture does not follow
            layer = None
            position += 1
    return position


def read_net(tokens, design, directions, half_widths, wire_layers, routing):
    name = tokens[1]
    position = 2
    loads = []
    while tokens[position] == "(":
        inst, pin = tokens[position + 1], tokens[position + 2]
        position = tokens.index(")", position) + 1
        if inst == "PIN":
            design.port_nets[pin] = name
            continue
        direction, use = directions[design.masters[inst]].get(pin, ("INPUT", "SIGNAL"))
        if direction == "OUTPUT":
            design.driven[(inst, pin)] = name
        else:
            loads.append((inst, pin, use))
    design.loads[name] = loads
    upper = []
    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER"):
            position = read_wiring(tokens, position + 2, half_widths, wire_layers, routing, upper)
        else:
            position += 1
    if upper:
        design.upper_wires[name] = upper


def read_def(path, directions, widths, wire_layers, routing):
    design = Design()
    half_widths = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                design.name = words[1]
            elif key == "UNITS":
                design.dbu = int(words[3])
                half_widths = {layer: int(width * design.dbu / 2) for layer, width in widths.items()}
            elif key == "DIEAREA":
                design.die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif key == "ROW":
                design.rows.append(words)
            elif key == "COMPONENTS":
                for tokens in statements(lines, "COMPONENTS"):
                    design.masters[tokens[1]] = tokens[2]
                    for word in ("PLACED", "FIXED"):
                        if word in tokens:
                            place = tokens.index(word)
                            design.placements.append((tokens[1], tokens[2], int(tokens[place + 2]),
                                                      int(tokens[place + 3]), tokens[place + 5]))
            elif key == "PINS":
                for tokens in statements(lines, "PINS"):
                    if "POWER" in tokens or "GROUND" in tokens:
                        continue
                    shape = tokens.index("LAYER") + 2
                    box = db.Box(int(tokens[shape + 1]), int(tokens[shape + 2]), int(tokens[shape + 5]),
                                 int(tokens[shape + 6]))
                    for word in ("PLACED", "FIXED"):
                        if word in tokens:
                            place = tokens.index(word)
                            box = box.moved(int(tokens[place + 2]), int(tokens[place + 3]))
                    design.pins.append((tokens[1], box))
            elif key == "NETS":
                for tokens in statements(lines, "NETS"):
                    read_net(tokens, design, directions, half_widths, wire_layers, routing)
    if design.dbu is None or design.die is None:
        raise SystemExit(f"floorplan picture: no UNITS or DIEAREA in {path}")
    return design


def passes_clock(master_pins, use):
    outputs = [name for name, (direction, kind) in master_pins.items()
               if kind not in ("POWER", "GROUND") and direction == "OUTPUT"]
    inputs = sum(1 for name, (direction, kind) in master_pins.items()
                 if kind not in ("POWER", "GROUND") and direction != "OUTPUT")
    if len(outputs) != 1:
        return None
    if inputs == 1 or outputs[0] == "GCLK" and use == "CLOCK":
        return outputs[0]
    return None


def clock_trunks(design, directions, clock):
    # trunk nets are those whose loads are all buffers, inverters or clock gates, as in the compliance count.
    # Nets past a clock gate are returned apart and drawn thinner, because at full width they hide the floorplan.
    root = design.port_nets.get(clock)
    if root is None:
        raise SystemExit(f"floorplan picture: no net on clock port {clock}")
    seen = set()
    frontier = [(root, False)]
    trunks = []
    while frontier:
        net, gated = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = design.loads.get(net, [])
        leaf = False
        for inst, pin, use in loads:
            output = passes_clock(directions[design.masters[inst]], use)
            if output is None:
                leaf = True
            elif (inst, output) in design.driven:
                frontier.append((design.driven[(inst, output)], gated or output == "GCLK"))
        if loads and not leaf:
            trunks.append((net, gated))
    return trunks, len(seen)


def text_length(text, size):
    # the view's stroke font, measured on its pictures
    return int(size * sum(1.1 if character.isupper() else 0.84 for character in text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--routing-layers", default="M2 M3 M4 M5 M6 M7")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()
    if len(args.clock) > len(TRUNK_COLOURS):
        raise SystemExit(f"floorplan picture: at most {len(TRUNK_COLOURS)} clocks")

    sizes, blocks, directions, widths, site_height = read_lefs(args.lef)
    if not blocks or site_height is None:
        raise SystemExit("floorplan picture: no macro or no site in the LEF files")

    # layers in drawing order, each with fill, frame, dither pattern (0 solid, 1 hollow) and frame width
    styles = [("rows", ROW_FILL, ROW_FILL, 0, 0), ("routing", ROUTING_FILL, ROUTING_FILL, 0, 0),
              ("macros", MACRO_FILL, 0x1f3f66, 0, 1)]
    for index, clock in enumerate(args.clock):
        styles.append((f"{clock}_gated", TRUNK_COLOURS[index][1], TRUNK_COLOURS[index][1], 0, 0))
    for index, clock in enumerate(args.clock):
        styles.append((clock, TRUNK_COLOURS[index][0], TRUNK_COLOURS[index][0], 0, 0))
    styles.append(("die", 0, 0, 1, 1))
    styles += [(prefix, colour, colour, 0, 0) for prefix, _, colour in PIN_GROUPS]
    styles.append(("other", 0xff00ff, 0xff00ff, 0, 0))
    styles += [("swatch", 0x808080, 0x808080, 1, 1), ("macro_text", 0x0b1e3a, 0x0b1e3a, 1, 1),
               ("text", 0, 0, 1, 1), ("edge_text", 0x404040, 0x404040, 1, 1),
               ("macro_cover", MACRO_FILL, MACRO_FILL, 0, 0), ("cover", BACKGROUND, BACKGROUND, 0, 0)]
    layout = db.Layout()
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number + 1, 0, name) for number, (name, *_) in enumerate(styles)}
    shapes = {name: top.shapes(index) for name, index in layers.items()}

    # design, with the signal routing drawn as it is read
    wire_layers = set(args.routing_layers.split())
    routing = db.Region()
    design = read_def(args.def_file, directions, widths, wire_layers, routing)
    dbu = design.dbu
    layout.dbu = 1.0 / dbu
    die = design.die
    shapes["routing"].insert(routing)
    shapes["die"].insert(die)
    print(f"read {args.def_file}: {len(design.masters)} instances, {len(design.loads)} nets, "
          f"{len(design.pins)} signal pins, {routing.count()} wire segments on {args.routing_layers}, "
          f"{time.time() - start:.0f} s")

    # the text renderer marks each anchor with a dot, so a small box of the ground colour covers it
    def label(text, x, y, size, layer="text", cover="cover", rotate=False):
        mark = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
        mark.size = size
        mark.valign = db.VAlign.VAlignCenter
        shapes[layer].insert(mark)
        shapes[cover].insert(db.Box(x - size // 12, y - size // 12, x + size // 12, y + size // 12))

    # standard-cell rows
    rows = db.Region()
    row_height = int(round(site_height * dbu))
    for words in design.rows:
        x, y = int(words[3]), int(words[4])
        rows.insert(db.Box(x, y, x + int(words[7]) * int(words[11]), y + row_height))
    shapes["rows"].insert(rows.merged())

    # macros, named after their wrapper instance (u_bank0 for u_bank0.u_ram)
    label_size = int(3.6 * dbu)
    macros = 0
    for name, master, x, y, orient in design.placements:
        if master not in blocks:
            continue
        width, height = (int(round(value * dbu)) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        shapes["macros"].insert(box)
        short = name.split(".")[0]
        size = min(label_size, int(0.8 * max(box.width(), box.height()) * label_size / text_length(short, label_size)))
        length = text_length(short, size)
        if box.height() > box.width():
            label(short, box.center().x, box.center().y - length // 2, size, "macro_text", "macro_cover", True)
        else:
            label(short, box.center().x - length // 2, box.center().y, size, "macro_text", "macro_cover")
        macros += 1
    if macros == 0:
        raise SystemExit("floorplan picture: no macro placed in the DEF")

    # clock trunks on M6 and M7, widened so that they stand out at this scale
    trunk_widths = {False: int(0.8 * dbu), True: int(0.3 * dbu)}
    for clock in args.clock:
        trunks, tree_nets = clock_trunks(design, directions, clock)
        regions = {False: db.Region(), True: db.Region()}
        for net, gated in trunks:
            width = trunk_widths[gated]
            for x0, y0, x1, y1 in design.upper_wires.get(net, []):
                regions[gated].insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width, width // 2, width // 2))
        if regions[False].is_empty():
            raise SystemExit(f"floorplan picture: no M6 or M7 trunk wire on {clock}")
        shapes[clock].insert(regions[False].merged())
        shapes[f"{clock}_gated"].insert(regions[True].merged())
        ahead = sum(1 for net, gated in trunks if not gated)
        print(f"{clock}: {len(trunks)} trunk nets of {tree_nets} tree nets, {ahead} ahead of the clock gates")

    # pins outside the die on their nearest edge, clocks and resets larger and on top
    depth = int(3.0 * dbu)
    least = int(0.45 * dbu)
    groups = {}
    for name, box in design.pins:
        groups.setdefault(pin_group(name), []).append(box)
    for group, boxes in groups.items():
        grow = 2 if group == "clock" else 1
        for box in boxes:
            centre = box.center()
            distance = {"west": centre.x - die.left, "east": die.right - centre.x,
                        "south": centre.y - die.bottom, "north": die.top - centre.y}
            edge = min(distance, key=distance.get)
            if edge in ("north", "south"):
                half = max(box.width(), least) * grow // 2
                y0 = die.top if edge == "north" else die.bottom - depth * grow
                shapes[group].insert(db.Box(centre.x - half, y0, centre.x + half, y0 + depth * grow))
            else:
                half = max(box.height(), least) * grow // 2
                x0 = die.right if edge == "east" else die.left - depth * grow
                shapes[group].insert(db.Box(x0, centre.y - half, x0 + depth * grow, centre.y + half))

    # neighbours, in the part of the long edges' margins that has no pins
    margin = int(6.5 * dbu)
    edge_size = int(2.6 * dbu)
    for edge, y in (("north", die.top + int(3.2 * dbu)), ("south", die.bottom - int(3.2 * dbu))):
        label(f"{edge}: {EDGE_NAMES[edge]}", die.left + int(2 * dbu), y, edge_size, "edge_text")

    # legend, floorplan and clocks in the first row, pins in the second
    text_size = int(2.8 * dbu)
    swatch = db.Box(0, 0, int(4.5 * dbu), int(2.4 * dbu))
    layer_names = sorted(wire_layers, key=lambda name: int(name[1:]))
    floorplan = [("rows", "standard-cell rows"), ("macros", "SRAM macros"),
                 ("routing", f"signal routing {layer_names[0]}-{layer_names[-1]}")]
    for clock in args.clock:
        floorplan += [(clock, f"{clock} trunk"), (f"{clock}_gated", f"{clock} trunk after clock gates")]
    pins = [(prefix, text) for prefix, text, _ in PIN_GROUPS]
    if "other" in groups:
        pins.append(("other", "other pins"))
    row_pitch = int(5.0 * dbu)
    x = die.left
    y = die.bottom - margin - int(4.0 * dbu)
    for row in (floorplan, pins):
        for layer, text in row:
            length = swatch.width() + int(1.2 * dbu) + text_length(text, text_size)
            if x + length > die.right:
                x = die.left
                y -= row_pitch
            tile = swatch.moved(x, y - swatch.height() // 2)
            shapes[layer].insert(tile)
            shapes["swatch"].insert(tile)
            label(text, tile.right + int(1.2 * dbu), y, text_size)
            x += length + int(4.0 * dbu)
        end = x
        x = die.left
        y -= row_pitch
    caption = f"{design.name} {die.width() / dbu:.2f} x {die.height() / dbu:.2f} um, trunks on M6/M7"
    length = text_length(caption, text_size)
    if end + length > die.right:
        y -= row_pitch
    label(caption, die.right - length, y + row_pitch, text_size)
    bottom = y + row_pitch // 2 - int(1.5 * dbu)

    # drawing
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, fill, frame, dither, width in styles:
        info = layout.get_info(layers[name])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    area = db.Box(die.left - margin, bottom, die.right + margin, die.top + margin).to_dtype(1.0 / dbu)
    height = int(round(args.width * area.height() / area.width()))
    if os.path.exists(args.out):
        os.remove(args.out)
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        raise SystemExit(f"floorplan picture: {args.out} was not written")
    print(f"{args.out}: {args.width} x {height} pixels, {os.path.getsize(args.out)} bytes, {macros} macros, "
          f"{len(design.pins)} pins ({len(groups.get('other', []))} outside the listed interfaces), "
          f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
