# ----------------------------------------------------------------------
# floorplan_image.py  Floorplan picture of a placed or routed DEF
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Short macro labels by instance name
MACRO_LABELS = [
    (r"filter\.(\w+)_ways\.macro$", "filter {0}"),
    (r"cache\.ways\[(\d+)\]\.", "cache {0}"),
    (r"contexts\.banks\[(\d+)\]\.", "ctx {0}"),
    (r"payload\.lanes\[(\d+)\]\.", "payload {0}"),
]

MACRO_LAYERS = {"fakeregfile_128x64": "regfile", "fakeram_256x64": "ram"}

STAGE_ONE = re.compile(r"pass_through\.stage_one\b")
STAGE_TWO = re.compile(r"pass_through\.(stage_two|pt_out)\b")
PASS_IN = re.compile(r"pt_in\[\d+\]$")
PASS_OUT = re.compile(r"pt_out\[\d+\]$")

# Buffers and inverters between a pass-through pin and its register
PATH_DEPTH = 8

# Vertical layers of the pass-through bus
ROUTE_LAYERS = {"M5", "M7"}

SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
ROTATED = {"E", "W", "FE", "FW"}

# Drawing layers, bottom to top: fill, frame, dither pattern (0 solid,
# 1 hollow), frame width in pixels, line style (0 solid, 2 dashed)
STYLES = [
    ("channel_fill", "#fff1b8", "#fff1b8", 0, 0, 0),
    ("cells",        "#b4b4b4", "#b4b4b4", 0, 0, 0),
    ("regfile",      "#b7e1b0", "#b7e1b0", 0, 0, 0),
    ("ram",          "#a9cbec", "#a9cbec", 0, 0, 0),
    ("route_in",     "#ffc078", "#ffc078", 1, 1, 0),
    ("route_out",    "#e599f7", "#e599f7", 1, 1, 0),
    ("channel",      "#d4a017", "#d4a017", 1, 2, 0),
    ("macro_frame",  "#1b4332", "#1b4332", 1, 2, 0),
    ("core",         "#303030", "#303030", 1, 1, 2),
    ("die",          "#000000", "#000000", 1, 2, 0),
    ("stage_one",    "#d9480f", "#d9480f", 0, 0, 0),
    ("stage_two",    "#5f3dc4", "#5f3dc4", 0, 0, 0),
    ("changed",      "#000000", "#000000", 0, 0, 0),
    ("label_box",    "#ffffff", "#404040", 0, 1, 0),
    ("ink",          "#000000", "#000000", 0, 0, 0),
]

TEXT_FONT = 2
CHARACTER_WIDTH = 0.82


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                    name = words[1]
                    masters[name] = {"class": "", "size": None, "outputs": set(), "inputs": set()}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "PIN":
                    pin, direction, use = words[1], "inputs", "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = "outputs" if words[1].startswith("OUTPUT") else "inputs"
                elif words[0] == "USE" and pin:
                    use = words[1].rstrip(";")
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        masters[name][direction].add(pin)
                    pin = None
    return masters


def def_statements(handle):
    """Yields (section, statement), with None for the header's statements."""
    section = None
    pending = []
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if section is None:
            words = stripped.split()
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "VIAS"):
                section = words[0]
            else:
                yield None, stripped
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(pending)
            pending = []


PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def route_segments(statement):
    """Straight wires of a routed net, as (layer, x1, y1, x2, y2)."""
    segments = []
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    previous = None
    index = tokens.index("+") if "+" in tokens else len(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[index + 1]
            previous = None
            index += 2
            continue
        if token == "(" and layer:
            x, y = tokens[index + 1], tokens[index + 2]
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None and (x, y) != previous:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
            index = tokens.index(")", index) + 1
            continue
        if token in ("RECT", "VIRTUAL", "MASK", "+"):
            previous = None
            if token == "+":
                layer = None
        index += 1
    return segments


def read_def(path, masters, changed=None):
    design = {"units": 1000, "die": None, "rows": [], "macros": [], "cells": [], "changed": [],
              "stage_one": [], "stage_two": [], "masters": {}, "nets": {},
              "pins": {"in": [], "out": []}}
    unknown = set()
    complete = False
    with open(path) as handle:
        for section, statement in def_statements(handle):
            if section is None:
                words = statement.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", statement)]
                    design["die"] = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, count, step, words[2]))
                elif words[:2] == ["END", "DESIGN"]:
                    complete = True

            elif section == "COMPONENTS":
                words = statement.split()
                placement = PLACEMENT.search(statement)
                if len(words) < 3 or not placement:
                    continue
                name, master = unescape(words[1]), words[2]
                if master not in masters or masters[master]["size"] is None:
                    unknown.add(master)
                    continue
                kind = masters[master]["class"]
                if kind in SKIPPED_CLASSES:
                    continue
                design["masters"][name] = master
                width, height = masters[master]["size"]
                if placement.group(3) in ROTATED:
                    width, height = height, width
                x, y = int(placement.group(1)), int(placement.group(2))
                box = db.Box(x, y, x + round(width * design["units"]), y + round(height * design["units"]))
                if kind.startswith("BLOCK"):
                    if master not in MACRO_LAYERS:
                        sys.exit(f"floorplan_image: macro {name} of master {master} has no style")
                    design["macros"].append((name, master, box))
                elif STAGE_ONE.match(name):
                    design["stage_one"].append((name, box))
                elif STAGE_TWO.match(name):
                    design["stage_two"].append((name, box))
                else:
                    design["cells"].append(box)
                if changed and changed.match(name):
                    design["changed"].append(box)

            elif section == "PINS":
                words = statement.split()
                placement = PLACEMENT.search(statement)
                if len(words) < 2 or not placement:
                    continue
                for direction, pattern in (("in", PASS_IN), ("out", PASS_OUT)):
                    if pattern.match(unescape(words[1])):
                        design["pins"][direction].append(int(placement.group(1)))

            elif section == "NETS":
                head, _, _ = statement.partition(" + ")
                words = head.split()
                if len(words) < 2:
                    continue
                pins = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(head)]
                design["nets"][unescape(words[1])] = {"pins": pins, "statement": statement}

    if not complete:
        sys.exit(f"floorplan_image: {path} ends before END DESIGN")
    if unknown:
        sys.exit(f"floorplan_image: masters without a LEF size: {', '.join(sorted(unknown)[:10])}")
    if design["die"] is None or not design["rows"] or not design["macros"]:
        sys.exit("floorplan_image: DEF without die area, rows or macros")
    return design


# ----------------------------------------------------------------------
# Floorplan features
# ----------------------------------------------------------------------

def core_box(design, masters):
    box = db.Box()
    for x, y, count, step, site in design["rows"]:
        height = round(masters[site]["size"][1] * design["units"])
        box += db.Box(x, y, x + count * step, y + height)
    return box


def macro_rows(macros):
    """Macros grouped into rows of overlapping y extent, each sorted west to east."""
    rows = []
    for name, master, box in sorted(macros, key=lambda macro: macro[2].bottom):
        for row in rows:
            if box.bottom < row["top"] and box.top > row["bottom"]:
                row["macros"].append((name, master, box))
                row["top"] = max(row["top"], box.top)
                row["bottom"] = min(row["bottom"], box.bottom)
                break
        else:
            rows.append({"macros": [(name, master, box)], "top": box.top, "bottom": box.bottom})
    return [sorted(row["macros"], key=lambda macro: macro[2].left) for row in rows]


def channels(rows, core, minimum):
    """Gaps between neighbouring macros of a row, and from the west core edge."""
    found = []
    for row in rows:
        first = row[0][2]
        if first.left - core.left >= minimum:
            found.append(db.Box(core.left, first.bottom, first.left, first.top))
        for (_, _, west), (_, _, east) in zip(row, row[1:]):
            if east.left - west.right >= minimum:
                bottom = max(west.bottom, east.bottom)
                top = min(west.top, east.top)
                found.append(db.Box(west.right, bottom, east.left, top))
    return found


def instance_nets(design, masters):
    """Output and input nets of each instance."""
    outputs, inputs = {}, {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            master = masters.get(design["masters"].get(instance, ""), {})
            if pin in master.get("outputs", ()):
                outputs.setdefault(instance, []).append(name)
            elif pin in master.get("inputs", ()):
                inputs.setdefault(instance, []).append(name)
    return outputs, inputs


def path_nets(design, masters, connections, start, forward, registers):
    """Nets from the ports through single-input cells, and the registers they reach."""
    following_nets = connections[0] if forward else connections[1]
    found, reached = set(), set()
    frontier = [name for name in design["nets"] if start.match(name)]
    for _ in range(PATH_DEPTH):
        found.update(frontier)
        following = []
        for name in frontier:
            for instance, pin in design["nets"][name]["pins"]:
                if instance == "PIN":
                    continue
                master = masters[design["masters"][instance]]
                if (pin in master["inputs"]) != forward:
                    continue
                if registers.match(instance):
                    reached.add(instance)
                elif len(master["inputs"]) == 1:
                    following.extend(net for net in following_nets.get(instance, []) if net not in found)
        frontier = following
        if not frontier:
            break
    return found, reached


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

class Drawing:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("floorplan")
        self.layers = {}
        for number, (name, *_style) in enumerate(STYLES, start=1):
            self.layers[name] = self.layout.layer(number, 0, name)

    def insert(self, layer, shape):
        self.top.shapes(self.layers[layer]).insert(shape)

    def line(self, layer, x1, y1, x2, y2):
        self.insert(layer, db.Path([db.Point(x1, y1), db.Point(x2, y2)], 0))

    def text(self, string, x, y, height, vertical=False, centred=False):
        """Text of the given height in database units, with its estimated box."""
        length = round(CHARACTER_WIDTH * height * len(string))
        halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        valign = db.VAlign.VAlignCenter if centred else db.VAlign.VAlignBottom
        rotation = db.Trans.R90 if vertical else db.Trans.R0
        text = db.Text(string, db.Trans(rotation, db.Vector(x, y)), height, TEXT_FONT)
        text.halign, text.valign = halign, valign
        self.insert("ink", text)
        box = db.Box(0, 0, length, height)
        if centred:
            box = box.moved(-length // 2, -height // 2)
        if vertical:
            box = box.transformed(db.Trans(db.Trans.R90))
        return box.moved(x, y)


def draw(design, masters, scale_um):
    units = design["units"]
    micron = units
    drawing = Drawing(units)
    die = design["die"]
    core = core_box(design, masters)

    # Outlines
    drawing.insert("die", die)
    drawing.insert("core", core)

    # Placed logic, merged so that abutting cells draw as one area
    cells = db.Region()
    for box in design["cells"]:
        cells.insert(box)
    drawing.insert("cells", cells.merged())
    for box in design["changed"]:
        drawing.insert("changed", box)

    # Channels between macro pairs
    rows = macro_rows(design["macros"])
    for box in channels(rows, core, 2 * micron):
        drawing.insert("channel_fill", box)
        drawing.insert("channel", box)

    # Macros and their labels
    label_height = round(2.8 * micron)
    for row in rows:
        for name, master, box in row:
            drawing.insert(MACRO_LAYERS[master], box)
            drawing.insert("macro_frame", box)
            label = macro_label(name)
            vertical = box.width() < CHARACTER_WIDTH * label_height * len(label) + 2 * micron
            area = drawing.text(label, box.center().x, box.center().y, label_height,
                                vertical=vertical, centred=True)
            drawing.insert("label_box", area.enlarged(round(0.5 * micron)))

    # Pass-through registers and the routes from and to their pins
    for layer in ("stage_one", "stage_two"):
        for _, box in design[layer]:
            drawing.insert(layer, box)
    connections = instance_nets(design, masters)
    routes = {"route_in": path_nets(design, masters, connections, PASS_IN, True, STAGE_ONE),
              "route_out": path_nets(design, masters, connections, PASS_OUT, False, STAGE_TWO)}
    route_counts = {}
    for layer, (nets, registers) in routes.items():
        count = 0
        for net in nets:
            for wire_layer, x1, y1, x2, y2 in route_segments(design["nets"][net]["statement"]):
                if wire_layer in ROUTE_LAYERS:
                    drawing.line(layer, x1, y1, x2, y2)
                    count += 1
        route_counts[layer] = (len(nets), count, len(registers))

    # Pass-through pins on the north and south edges
    text_height = round(2.2 * micron)
    for direction, edge, offset in (("in", die.top, 1), ("out", die.bottom, -1)):
        pins = design["pins"][direction]
        if not pins:
            continue
        left, right = min(pins), max(pins)
        bracket_y = edge + offset * micron
        drawing.line("ink", left, bracket_y, right, bracket_y)
        for x in (left, right):
            drawing.line("ink", x, edge, x, bracket_y)
        caption = f"{len(pins)} pt_{direction} pins"
        text_y = bracket_y + offset * round(2.2 * micron)
        drawing.text(caption, (left + right) // 2, text_y, text_height, centred=True)

    # Legend, three rows below the die
    masters_count = {}
    for _, master, _ in design["macros"]:
        masters_count[master] = masters_count.get(master, 0) + 1
    swatch_width, swatch_height = 5 * micron, round(2.4 * micron)
    entries = [
        *((MACRO_LAYERS[master], f"{master} ({count})") for master, count in sorted(masters_count.items(), reverse=True)),
        ("cells", "standard cells"),
        *((("changed", f"{design['changed_label']} ({len(design['changed'])})"),) if design["changed"] else ()),
        ("channel", "channel"),
        ("stage_one", f"stage-one registers ({len(design['stage_one'])})"),
        ("stage_two", f"stage-two registers ({len(design['stage_two'])})"),
        ("route_in", "pt_in to stage one, M5 and M7"),
        ("route_out", "stage two to pt_out, M5 and M7"),
        ("die", f"die {die.width() / units:.2f} x {die.height() / units:.2f} um"),
        ("core", f"core {core.width() / units:.2f} x {core.height() / units:.2f} um"),
    ]
    rows_count = 3
    row_pitch = round(3.6 * micron)
    columns = [entries[index:index + rows_count] for index in range(0, len(entries), rows_count)]
    legend_top = die.bottom - round(7.5 * micron)
    x = die.left
    for column in columns:
        column_x = x
        for row, (layer, caption) in enumerate(column):
            y = legend_top - row * row_pitch - swatch_height
            swatch = db.Box(x, y, x + swatch_width, y + swatch_height)
            if layer.startswith("route"):
                for step in range(1, 6):
                    line_x = x + step * swatch_width // 6
                    drawing.line(layer, line_x, y, line_x, y + swatch_height)
            elif layer == "channel":
                drawing.insert("channel_fill", swatch)
                drawing.insert("channel", swatch)
            elif layer in ("regfile", "ram"):
                drawing.insert(layer, swatch)
                drawing.insert("macro_frame", swatch)
            else:
                drawing.insert(layer, swatch)
            drawing.text(caption, x + swatch_width + micron, y, text_height)
        longest = max(len(caption) for _, caption in column)
        x += swatch_width + 4 * micron + round(CHARACTER_WIDTH * text_height * longest)

    # Scale bar in the last column's free row, else after the legend
    if len(columns[-1]) < rows_count:
        bar_left = column_x + micron
        bar_y = legend_top - len(columns[-1]) * row_pitch - swatch_height // 2
    else:
        bar_left = x
        bar_y = legend_top - swatch_height // 2
    bar_right = bar_left + scale_um * micron
    drawing.insert("ink", db.Box(bar_left, bar_y - round(0.25 * micron), bar_right, bar_y + round(0.25 * micron)))
    for end in (bar_left, bar_right):
        drawing.insert("ink", db.Box(end - round(0.2 * micron), bar_y - micron, end + round(0.2 * micron), bar_y + micron))
    drawing.text(f"{scale_um} um", bar_right + 2 * micron, bar_y - text_height // 2, text_height)

    return drawing, route_counts


def render(drawing, out, width, area=None):
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "true"), ("text-color", "#000000"),
                       ("apply-text-trans", "true"), ("text-font", str(TEXT_FONT))):
        view.set_config(key, value)
    view.show_layout(drawing.layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, fill, frame, dither, frame_width, line_style) in enumerate(STYLES, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.name = name
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = frame_width
        properties.line_style = line_style
        view.insert_layer(view.end_layers(), properties)

    frame = drawing.top.dbbox().enlarged(2.0)
    if area:
        frame = db.DBox(*area)
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
    return width, height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--out")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--width", type=int, default=1300)
    parser.add_argument("--scale", type=int, default=20)
    parser.add_argument("--changed", help="regular expression of the instances to draw in black")
    parser.add_argument("--area", nargs=4, type=float, help="window in um, x1 y1 x2 y2")
    parser.add_argument("--changed-label", default="cells of the late change",
                        help="legend of the instances drawn in black")
    args = parser.parse_args()

    # Build folder and views from the make environment unless given
    if not args.def_file or not args.out:
        if "BUILD_DIR" not in os.environ:
            sys.exit("floorplan_image: give --def and --out, or set BUILD_DIR")
        args.def_file = args.def_file or os.path.join(os.environ["BUILD_DIR"], "final.def")
        args.out = args.out or os.path.join(os.environ["BUILD_DIR"], "floorplan.png")
    if not args.lef:
        args.lef = (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()
    if not args.lef:
        sys.exit("floorplan_image: give --lef, or set CELL_LEFS and MACRO_LEFS")

    masters = read_lef_masters(args.lef)
    design = read_def(args.def_file, masters, re.compile(args.changed) if args.changed else None)
    design["changed_label"] = args.changed_label
    drawing, route_counts = draw(design, masters, args.scale)
    width, height = render(drawing, args.out, args.width, args.area)

    print(f"floorplan_image: {len(design['macros'])} macros, {len(design['cells'])} cells, "
          f"{len(design['stage_one'])} stage-one and {len(design['stage_two'])} stage-two registers")
    for layer, (nets, segments, registers) in route_counts.items():
        print(f"floorplan_image: {layer} {nets} nets reaching {registers} registers, "
              f"{segments} wire segments on {' and '.join(sorted(ROUTE_LAYERS))}")
    print(f"floorplan_image: {args.out}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
