# ----------------------------------------------------------------------
# splice_routes.py  Changed nets' wiring into the patched DEF, and checks
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

WIRING_STARTS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "NEW ")
ALLOWED_METALS = {"M1", "M2", "M3", "M4"}
ALLOWED_CUTS = {"V1", "V2", "V3"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# DEF entries
# ----------------------------------------------------------------------

def read_lines(path):
    with open(path) as source:
        return source.read().split("\n")


def read_net_names(path):
    names = []
    with open(path) as source:
        for line in source:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    if len(set(names)) != len(names):
        raise CheckError("%s names a net twice" % path)
    if not names:
        raise CheckError("%s names no nets" % path)
    return names


def net_entries(lines):
    """Spans [first, last] of every entry of the NETS section, by name."""
    spans = {}
    in_nets = False
    first = None
    for index, line in enumerate(lines):
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            return spans
        stripped = line.strip()
        if first is None and stripped.startswith("- "):
            first = index
        if first is not None and stripped.endswith(";"):
            name = lines[first].split()[1]
            if name in spans:
                raise CheckError("net %s has two entries" % name)
            spans[name] = (first, index)
            first = None
    raise CheckError("no complete NETS section")


def split_entry(entry):
    """Header lines (connections and properties) and wiring lines."""
    for index, line in enumerate(entry):
        if line.strip().startswith(WIRING_STARTS):
            header = entry[:index]
            wiring = entry[index:]
            break
    else:
        header = list(entry)
        header[-1] = re.sub(r"\s*;\s*$", "", header[-1])
        wiring = []
    for line in wiring[1:]:
        if not line.strip().startswith("NEW "):
            raise CheckError("unexpected line in wiring: %s" % line.strip())
    return header, wiring


def touched_spans(lines, names, label):
    spans = net_entries(lines)
    missing = [name for name in names if name not in spans]
    if missing:
        raise CheckError("%s has no entry for %s" % (label, " ".join(missing)))
    return {name: spans[name] for name in names}


# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

def connections(header):
    text = " ".join(line.strip() for line in header)
    text = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def splice(args):
    names = read_net_names(args.nets)
    lines = read_lines(args.def_in)
    routed = read_lines(args.routed)
    spans = touched_spans(lines, names, args.def_in)
    routed_spans = touched_spans(routed, names, args.routed)

    replacements = {}
    for name in names:
        first, last = spans[name]
        header, _ = split_entry(lines[first:last + 1])
        routed_header, wiring = split_entry(routed[routed_spans[name][0]:routed_spans[name][1] + 1])
        if connections(header) != connections(routed_header):
            raise CheckError("net %s connects other pins in %s" % (name, args.routed))

        # A net left with one pin or none keeps no wiring
        if len(connections(header)) < 2:
            header[-1] += " ;"
            replacements[first] = (last, header)
            continue
        if not wiring:
            raise CheckError("net %s has no wiring in %s" % (name, args.routed))
        replacements[first] = (last, header + wiring)

    with open(args.def_out, "w") as out:
        index = 0
        while index < len(lines):
            if index in replacements:
                last, entry = replacements[index]
                out.write("\n".join(entry))
                index = last + 1
                if index < len(lines):
                    out.write("\n")
                continue
            out.write(lines[index])
            index += 1
            if index < len(lines):
                out.write("\n")
    print("splice: %d nets from %s into %s" % (len(names), args.routed, args.def_out))


# ----------------------------------------------------------------------
# LEF geometry
# ----------------------------------------------------------------------

class Library:
    def __init__(self, paths, dbu):
        self.dbu = dbu
        self.layer_type = {}
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def scale(self, value):
        return int(round(float(value) * self.dbu))

    def read(self, path):
        with open(path) as source:
            lines = [line.split("#", 1)[0].split() for line in source]
        block = None
        name = None
        pin = None
        shape_layer = None
        in_port = False
        for words in lines:
            if not words:
                continue
            key = words[0]

            # Top level: blocks end with END and their name
            if block is None:
                if key in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block, name = key, words[1]
                    if key == "VIA":
                        self.vias[name] = []
                    elif key == "MACRO":
                        self.macros[name] = {"origin": (0, 0), "size": (0, 0), "pins": {}}
                elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block, name = key, key
                continue
            if key == "END" and len(words) > 1 and words[1] == name:
                block = name = pin = None
                continue

            if block == "LAYER":
                if key == "TYPE" and name not in self.layer_type:
                    self.layer_type[name] = words[1]
                elif key == "WIDTH" and name not in self.width:
                    self.width[name] = self.scale(words[1])
            elif block == "VIA":
                if key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT":
                    self.vias[name].append((shape_layer,) + self.rect(words[1:5]))
            elif block == "MACRO":
                macro = self.macros[name]
                if key == "ORIGIN":
                    macro["origin"] = (self.scale(words[1]), self.scale(words[2]))
                elif key == "SIZE":
                    macro["size"] = (self.scale(words[1]), self.scale(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"].setdefault(pin, [])
                elif key == "OBS":
                    pin = None
                elif key == "PORT":
                    in_port = True
                elif key == "END":
                    if len(words) == 1:
                        in_port = False
                    elif words[1] == pin:
                        pin = None
                elif key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT" and in_port and pin is not None:
                    macro["pins"][pin].append((shape_layer,) + self.rect(words[1:5]))
                elif key == "POLYGON" and in_port and pin is not None:
                    raise CheckError("polygon pin %s of %s is not handled" % (pin, name))

    def rect(self, words):
        x1, y1, x2, y2 = (self.scale(word) for word in words)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def place(rect, orient, location, size):
    """Master rectangle to die coordinates for a placement."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orient == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    else:
        raise CheckError("orientation %s is not handled" % orient)
    xs = [x + location[0] for x, _ in corners]
    ys = [y + location[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# ----------------------------------------------------------------------
# DEF geometry
# ----------------------------------------------------------------------

def def_units(lines):
    for line in lines[:200]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    raise CheckError("no UNITS line")


def section(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.startswith("END " + name):
            return lines[start + 1:index]
    return []


def statements(section_lines):
    """The section's entries, each as one token list."""
    entries = []
    current = []
    for line in section_lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and not current:
            current = words
        else:
            current.extend(words)
        if current and current[-1].endswith(";"):
            entries.append(current)
            current = []
    return entries


def def_vias(lines):
    """Vias of the DEF's VIAS section as layer rectangles, or None for
    vias made from a rule, whose shapes are not worked out here."""
    vias = {}
    for words in statements(section(lines, "VIAS")):
        name = words[1]
        shapes = []
        index = 2
        while index < len(words):
            if words[index] == "RECT":
                layer = words[index + 1]
                x1, y1, x2, y2 = (int(words[index + n]) for n in (3, 4, 7, 8))
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 10
            elif words[index] == "+" and words[index + 1] == "VIARULE":
                shapes = None
                break
            else:
                index += 1
        vias[name] = shapes
    return vias


def pin_shapes(lines, library, wanted_instances, wanted_ports):
    shapes = {}
    components = {}
    for words in statements(section(lines, "COMPONENTS")):
        if words[1] not in wanted_instances:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                components[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
    for instance in wanted_instances:
        if instance not in components:
            raise CheckError("component %s is not placed" % instance)
        master_name, x, y, orient = components[instance]
        master = library.macros.get(master_name)
        if master is None:
            raise CheckError("no LEF macro %s" % master_name)
        for pin, rects in master["pins"].items():
            placed = []
            for layer, *rect in rects:
                moved = (rect[0] + master["origin"][0], rect[1] + master["origin"][1],
                         rect[2] + master["origin"][0], rect[3] + master["origin"][1])
                placed.append((layer,) + place(moved, orient, (x, y), master["size"]))
            shapes[(instance, pin)] = placed
    for words in statements(section(lines, "PINS")):
        if words[1] not in wanted_ports:
            continue
        rects = []
        location = None
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                x1, y1, x2, y2 = (int(words[index + n]) for n in (3, 4, 7, 8))
                rects.append((words[index + 1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 10
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            else:
                index += 1
        if location is None:
            raise CheckError("port %s is not placed" % words[1])
        x, y, orient = location
        placed = []
        for layer, x1, y1, x2, y2 in rects:
            if orient != "N":
                raise CheckError("port orientation %s is not handled" % orient)
            placed.append((layer, x + x1, y + y1, x + x2, y + y2))
        shapes[("PIN", words[1])] = placed
    return shapes


def wiring_shapes(wiring, library, vias, rule_widths=None):
    """Rectangles of a regular net's wiring, grouped: each path segment,
    patch and via is one group. Path segments also come back on their
    own, with whether they taper to the default rule."""
    groups = []
    paths = []
    layers = set()
    via_names = set()
    words = " ".join(line.strip() for line in wiring).rstrip(";").split()
    runs = []
    current = None
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and index > 0 and words[index - 1] == "+":
            current = []
            runs.append(current)
        elif word == "NEW":
            current = []
            runs.append(current)
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        else:
            current.append(word)
    for run in runs:
        layer = run[0]
        index = 1
        default_rule = rule_widths is None
        if index < len(run) and run[index] == "TAPER":
            default_rule = True
            index += 1
        elif index < len(run) and run[index] in ("TAPERRULE", "VIRTUAL", "STYLE"):
            raise CheckError("%s wiring is not handled" % run[index])
        previous = None
        x = y = None
        while index < len(run):
            word = run[index]
            if word == "(":
                close = run.index(")", index)
                values = run[index + 1:close]
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                layers.add(layer)
                if previous is not None:
                    width = library.width[layer] if default_rule else rule_widths[layer]
                    shape = segment(layer, previous, point, width)
                    groups.append([shape])
                    paths.append((default_rule, shape))
                previous = point
                index = close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(run[index + n]) for n in (2, 3, 4, 5))
                layers.add(layer)
                groups.append([(layer, x + dx1, y + dy1, x + dx2, y + dy2)])
                index += 7
            elif word == "MASK":
                index += 2
            else:
                if word in vias and vias[word] is None:
                    raise CheckError("generated via %s is not handled" % word)
                shapes = vias.get(word) or library.vias.get(word)
                if not shapes:
                    raise CheckError("unknown via %s" % word)
                via_names.add(word)
                groups.append([(name, x + x1, y + y1, x + x2, y + y2) for name, x1, y1, x2, y2 in shapes])
                metals = [name for name, *_ in shapes if library.layer_type.get(name) == "ROUTING"]
                others = [name for name in metals if name != layer]
                if len(others) != 1:
                    raise CheckError("via %s does not leave %s" % (word, layer))
                layer = others[0]
                previous = (x, y, None)
                index += 1
    return groups, paths, layers, via_names


def segment(layer, start, end, width):
    half = width // 2
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if (x1, y1) > (x2, y2):
        (x1, y1, ext1), (x2, y2, ext2) = (x2, y2, ext2), (x1, y1, ext1)
    if x1 == x2:
        return (layer, x1 - half, y1 - ext1, x2 + half, y2 + ext2)
    if y1 == y2:
        return (layer, x1 - ext1, y1 - half, x2 + ext2, y2 + half)
    raise CheckError("diagonal wire on %s" % layer)


def touching(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def components(groups):
    parent = list(range(len(groups)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first in range(len(groups)):
        for second in range(first + 1, len(groups)):
            if find(first) == find(second):
                continue
            if any(touching(a, b) for a in groups[first] for b in groups[second]):
                parent[find(first)] = find(second)
    return [find(item) for item in range(len(groups))]


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_held(lines_in, lines_out, spans_in, spans_out):
    """Every line outside the changed nets' entries is the input's own."""
    def outside(lines, spans):
        skipped = sorted(spans.values())
        cursor = 0
        for first, last in skipped:
            for index in range(cursor, first):
                yield index
            cursor = last + 1
        for index in range(cursor, len(lines)):
            yield index

    kept_in = list(outside(lines_in, spans_in))
    kept_out = list(outside(lines_out, spans_out))
    for index_in, index_out in zip(kept_in, kept_out):
        if lines_in[index_in] != lines_out[index_out]:
            return ["line %d of the input and %d of the output differ:\n  in:  %s\n  out: %s"
                    % (index_in + 1, index_out + 1, lines_in[index_in], lines_out[index_out])]
    if len(kept_in) != len(kept_out):
        return ["the input has %d lines outside the changed nets, the output %d"
                % (len(kept_in), len(kept_out))]
    return []


def nondefault_rules(lines):
    """Width and spacing by layer of every rule of the NONDEFAULTRULES section."""
    rules = {}
    for words in statements(section(lines, "NONDEFAULTRULES")):
        widths = {}
        spacings = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word == "WIDTH" and index > 2:
                widths[layer] = int(words[index + 1])
            elif word == "SPACING" and index > 2:
                spacings[layer] = int(words[index + 1])
        rules[words[1]] = (widths, spacings)
    return rules


def rule_wires(lines, spans, skipped, library, vias):
    """Path segments of the nets under a non-default rule, tapers aside,
    each with the spacing that its rule asks for."""
    rules = nondefault_rules(lines)
    wires = []
    for name, (first, last) in spans.items():
        if name in skipped:
            continue
        header, wiring = split_entry(lines[first:last + 1])
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(header))
        if not match or not wiring:
            continue
        widths, spacings = rules[match.group(1)]
        _, paths, _, _ = wiring_shapes(wiring, library, vias, widths)
        for default_rule, shape in paths:
            if not default_rule and shape[0] in spacings:
                wires.append((name, spacings[shape[0]], shape))
    return wires


def distance(first, second):
    gap_x = max(0, second[1] - first[3], first[1] - second[3])
    gap_y = max(0, second[2] - first[4], first[2] - second[4])
    if gap_x and gap_y:
        return (gap_x * gap_x + gap_y * gap_y) ** 0.5
    return max(gap_x, gap_y)


def check_nets(lines_in, lines_out, spans_in, spans_out, library, names):
    faults = []
    vias = def_vias(lines_out)
    clock_wires = rule_wires(lines_out, net_entries(lines_out), set(names), library, vias)
    parsed = {}
    instances = set()
    ports = set()
    for name in names:
        header_in, _ = split_entry(lines_in[spans_in[name][0]:spans_in[name][1] + 1])
        header, wiring = split_entry(lines_out[spans_out[name][0]:spans_out[name][1] + 1])
        if header != header_in:
            faults.append("net %s: connections or properties differ from the input" % name)
        pins = connections(header)
        for instance, pin in pins:
            if instance == "PIN":
                ports.add(pin)
            else:
                instances.add(instance)
        parsed[name] = (pins, wiring)
    shapes_of_pins = pin_shapes(lines_out, library, instances, ports)

    report = []
    for name in names:
        pins, wiring = parsed[name]
        if not wiring:
            if len(pins) < 2:
                report.append("%-32s %3d pins  no wiring needed" % (name, len(pins)))
            else:
                faults.append("net %s: no wiring" % name)
            continue
        groups, _, layers, via_names = wiring_shapes(wiring, library, vias)
        wrong = sorted(layers - ALLOWED_METALS)
        if wrong:
            faults.append("net %s: wires on %s" % (name, " ".join(wrong)))
        for via in sorted(via_names):
            cuts = {layer for layer, *_ in (vias.get(via) or library.vias[via])
                    if library.layer_type.get(layer) == "CUT"}
            if not cuts <= ALLOWED_CUTS:
                faults.append("net %s: via %s on %s" % (name, via, " ".join(sorted(cuts))))

        # Pins and wires by touching metal
        pin_groups = []
        for pin in pins:
            key = ("PIN", pin[1]) if pin[0] == "PIN" else pin
            rects = shapes_of_pins.get(key)
            if rects is None:
                raise CheckError("net %s: no geometry for pin %s %s" % (name, *pin))
            pin_groups.append(rects)
        roots = components(pin_groups + groups)
        pin_roots = set(roots[:len(pin_groups)])
        wire_roots = set(roots[len(pin_groups):])
        if len(pin_roots) > 1:
            faults.append("net %s: open, its %d pins fall in %d parts" % (name, len(pins), len(pin_roots)))
        floating = wire_roots - pin_roots
        if floating:
            faults.append("net %s: %d pieces of wire reach no pin" % (name, len(floating)))

        # Held nets under a non-default rule keep their wider spacing,
        # which the router no longer sees once they are special nets
        for shape in (shape for group in groups for shape in group):
            for other, spacing, wire in clock_wires:
                if wire[0] == shape[0] and distance(shape, wire) < spacing:
                    faults.append("net %s: %s wire %.0f from %s, whose rule asks %d"
                                  % (name, shape[0], distance(shape, wire), other, spacing))
        report.append("%-32s %3d pins %4d shapes  %s" % (name, len(pins), len(groups), " ".join(sorted(layers))))
    return faults, report


def check(args):
    names = read_net_names(args.nets)
    lines_in = read_lines(args.def_in)
    lines_out = read_lines(args.def_out)
    spans_in = touched_spans(lines_in, names, args.def_in)
    spans_out = touched_spans(lines_out, names, args.def_out)

    faults = check_held(lines_in, lines_out, spans_in, spans_out)
    print("check: held lines %s" % ("differ" if faults else "identical"))

    lefs = args.lef
    if not lefs:
        if "TECH_LEF" not in os.environ or "CELL_LEFS" not in os.environ:
            raise CheckError("no LEF files: give --lef or set TECH_LEF and CELL_LEFS")
        lefs = (os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split()
                + os.environ.get("MACRO_LEFS", "").split())
    library = Library(lefs, def_units(lines_out))
    net_faults, report = check_nets(lines_in, lines_out, spans_in, spans_out, library, names)
    for line in report:
        print("check: " + line)
    faults += net_faults
    for fault in faults:
        print("check: FAIL " + fault)
    print("check: %s, %d nets, %d faults" % ("PASS" if not faults else "FAIL", len(names), len(faults)))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def-in", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--def-out", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--def-in", required=True)
    check_parser.add_argument("--def-out", required=True)
    check_parser.add_argument("--nets", required=True)
    check_parser.add_argument("--lef", nargs="+")
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args)
            return 0
        return check(args)
    except CheckError as error:
        print("%s: %s" % (args.command, error), file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
