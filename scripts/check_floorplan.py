#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py  Floorplan, pin and scan targets of a placed rxpe
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
# The outline fixed at the RTL freeze of release 1.0 (52% of its netlist),
# which chip integration has taken; release 1.1's netlist is smaller, so
# its utilization at the floorplan may be lower, never higher
FROZEN_CORE = (225.72, 140.4)
CORE_TOLERANCE = 0.3
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
MACRO_HALO = 2.0
CHANNEL = 12.0
FLUSH = 0.05
ROW_HEIGHT = 0.27
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 16
RING_CHAINS = 1

EDGE_OF_PREFIX = [
    ("ing_", "west"),
    ("hw_", "east"),
    ("cpl_", "east"),
    ("miss_", "east"),
    ("pt_in", "north"),
    ("ring_", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("pt_out", "south"),
    ("scan_", "south"),
]

# Row contents west to east, by the instance's unit, and the context
# banks that each row holds
NORTH_ROW = ["filter"] * 2 + ["cache"] * 4 + ["contexts"] * 4
SOUTH_ROW = ["payload"] * 8 + ["contexts"] * 4
NORTH_BANKS = [0, 1, 2, 3]
SOUTH_BANKS = [4, 5, 6, 7]

# DEF orientations: the macros' pins lie on their west edge in N and FS
PINS_WEST = {"N", "FS"}
PINS_EAST = {"FN", "S"}
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"FS", "S"}

SYNC_FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?\$")


# ----------------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------------

def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    design["core"] = [min(r[0] for r in rows), min(r[1] for r in rows),
                      max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT]

    components = {}
    for words in statements(text, "COMPONENTS"):
        entry = {"master": words[2], "placed": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["placed"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        components[unescape(words[1])] = entry
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        entry = {"layers": [], "placed": None, "use": "SIGNAL", "shape": (0, 0, 0, 0)}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
                entry["shape"] = tuple(int(words[index + at]) / units for at in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "FIRM"):
                entry["placed"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            elif word == "USE":
                entry["use"] = words[index + 1]
        pins[unescape(words[1])] = entry
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for words in statements(text, "NETS"):
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[unescape(words[1])] = members
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                wire_layers.add(words[at + 1])
    design["nets"] = nets
    design["wire_layers"] = wire_layers
    return design


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def macro_box(entry, masters):
    width, height = masters[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["placed"]
    return (x, y, x + width, y + height)


def check_outline(floorplan, masters, faults):
    core = floorplan["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    used = 0.0
    for entry in floorplan["components"].values():
        master = masters.get(entry["master"])
        if master is None:
            faults.append("master %s is in no LEF" % entry["master"])
            continue
        if entry["master"].startswith("TAPCELL"):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / (width * height)
    aspect = width / height
    print("outline: core %.2f x %.2f um, utilization %.2f%%, aspect %.3f"
          % (width, height, 100 * utilization, aspect))
    if utilization > UTILIZATION + UTILIZATION_TOLERANCE:
        faults.append("utilization at the floorplan is %.2f%%, target %.0f%% at most"
                      % (100 * utilization, 100 * UTILIZATION))
    if abs(width - FROZEN_CORE[0]) > CORE_TOLERANCE or abs(height - FROZEN_CORE[1]) > CORE_TOLERANCE:
        faults.append("core is %.2f x %.2f um, the frozen outline's %.2f x %.2f um"
                      % (width, height, FROZEN_CORE[0], FROZEN_CORE[1]))
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append("core aspect (east-west over north-south) is %.3f, target %.1f" % (aspect, ASPECT))


def check_macros(placed, masters, faults):
    core = placed["core"]
    macros = {name: entry for name, entry in placed["components"].items()
              if masters.get(entry["master"], {}).get("class") == "BLOCK"}
    boxes = {name: macro_box(entry, masters) for name, entry in macros.items()}
    north = sorted((name for name, box in boxes.items() if abs(box[3] - core[3]) < FLUSH),
                   key=lambda name: boxes[name][0])
    south = sorted((name for name, box in boxes.items() if abs(box[1] - core[1]) < FLUSH),
                   key=lambda name: boxes[name][0])
    print("macros: %d, %d flush with the north edge, %d with the south edge"
          % (len(macros), len(north), len(south)))

    for row, names, plan, banks, orients in (("north", north, NORTH_ROW, NORTH_BANKS, NORTH_ORIENTS),
                                             ("south", south, SOUTH_ROW, SOUTH_BANKS, SOUTH_ORIENTS)):
        found = [name.split(".")[0] for name in names]
        if found != plan:
            faults.append("%s row holds %s, the plan has %s" % (row, found, plan))
        found_banks = sorted(int(re.search(r"\[(\d+)\]", name).group(1))
                             for name in names if name.startswith("contexts.") and "[" in name)
        if found_banks != banks:
            faults.append("%s row holds context banks %s, the plan has %s" % (row, found_banks, banks))
        for name in names:
            if macros[name]["orient"] not in orients:
                faults.append("macro %s in the %s row has orientation %s"
                              % (name, row, macros[name]["orient"]))
    for name in macros:
        if name not in north and name not in south:
            faults.append("macro %s is in neither row" % name)

    # Pins face a clear channel; the back faces the pair's other macro
    for name, box in boxes.items():
        orient = macros[name]["orient"]
        if orient in PINS_WEST:
            channel = (box[0] - CHANNEL + FLUSH, box[1], box[0] - FLUSH, box[3])
            partner = lambda other: abs(other[0] - box[2]) < FLUSH
        elif orient in PINS_EAST:
            channel = (box[2] + FLUSH, box[1], box[2] + CHANNEL - FLUSH, box[3])
            partner = lambda other: abs(other[2] - box[0]) < FLUSH
        else:
            faults.append("macro %s is turned (%s), its pins face no channel" % (name, orient))
            continue
        for other, obox in boxes.items():
            if other != name and overlaps(channel, obox):
                faults.append("macro %s blocks the pin channel of %s" % (other, name))
        if not any(other != name and partner(obox) and obox[1] < box[3] and box[1] < obox[3]
                   for other, obox in boxes.items()):
            faults.append("macro %s has no partner back to back" % name)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(placed, masters, boxes, faults):
    inside = []
    for name, entry in placed["components"].items():
        master = masters.get(entry["master"])
        if not master or master["class"] != "CORE" or entry["placed"] is None:
            continue
        x, y = entry["placed"]
        cell = (x, y, x + master["size"][0], y + master["size"][1])
        for macro, box in boxes.items():
            halo = (box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO)
            if overlaps(cell, halo):
                inside.append((name, macro))
    print("keep-outs: %d cells inside a macro's %.1f um halo" % (len(inside), MACRO_HALO))
    if inside:
        faults.append("%d cells lie inside macro halos, such as %s by %s" % (len(inside), *inside[0]))


def check_pins(placed, faults):
    lx, ly, ux, uy = placed["die"]
    sides = {}
    for name, entry in placed["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            if any(layer_number(layer) < 8 for layer in entry["layers"]):
                faults.append("supply pin %s is below M8" % name)
            continue
        x, y = entry["placed"]
        shape = entry["shape"]
        side = {abs(x + shape[0] - lx) < 1e-3: "west", abs(x + shape[2] - ux) < 1e-3: "east",
                abs(y + shape[1] - ly) < 1e-3: "south", abs(y + shape[3] - uy) < 1e-3: "north"}.get(True, "inside")
        sides[name] = (side, x, y)
        want = next((edge for prefix, edge in EDGE_OF_PREFIX if name.startswith(prefix)), None)
        if want is None:
            faults.append("port %s belongs to no interface" % name)
        elif side != want:
            faults.append("port %s is on the %s edge, its interface leaves %s" % (name, side, want))
        for layer in entry["layers"]:
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                faults.append("port %s is on %s, above M%d" % (name, layer, TOP_SIGNAL_LAYER))
    columns = 0
    for name, (side, x, y) in sides.items():
        if name.startswith("pt_in["):
            twin = "pt_out[" + name[len("pt_in["):]
            if twin not in sides:
                faults.append("port %s has no %s" % (name, twin))
            elif abs(sides[twin][1] - x) > 1e-3:
                faults.append("%s and %s are not on one column" % (name, twin))
            else:
                columns += 1
    print("pins: %d signal ports, %d pass-through columns" % (len(sides), columns))


def check_layers(placed, settings, faults):
    signal = settings.get("signal_layers", "")
    clock = settings.get("clock_layers", "")
    for name, value in (("signal_layers", signal), ("clock_layers", clock)):
        top = max((layer_number(layer) for layer in value.split("-")), default=0)
        if not value or top > TOP_SIGNAL_LAYER:
            faults.append("settings give %s = '%s', signals stay on M1 to M%d"
                          % (name, value, TOP_SIGNAL_LAYER))
    high = sorted(layer for layer in placed["wire_layers"] if layer_number(layer) > TOP_SIGNAL_LAYER)
    if high:
        faults.append("signal wires on %s" % ", ".join(high))
    print("layers: signal %s, clock %s" % (signal, clock))


def check_settings(settings, faults):
    for name, want in (("target_utilization", UTILIZATION),
                       ("channel_width", CHANNEL), ("macro_halo", MACRO_HALO),
                       ("core_chains", CORE_CHAINS)):
        value = settings.get(name)
        if value is None or abs(float(value) - want) > 1e-9:
            faults.append("settings give %s = %s, target %s" % (name, value, want))


def check_chains(placed, masters, faults):
    components = placed["components"]
    pin_net = {}
    for net, members in placed["nets"].items():
        for member in members:
            pin_net[member] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT" if pin.startswith(("scan_out", "pt_out")) else "INPUT"
        master = masters.get(components.get(inst, {}).get("master"), {})
        return master.get("pins", {}).get(pin, "INPUT")

    def is_repeater(inst):
        master = components.get(inst, {}).get("master", "")
        return re.match(r"(BUF|INV|HB)", master) is not None

    def next_stops(net):
        """Scan inputs and scan outputs reached from a net through repeaters."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in placed["nets"].get(net, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif is_repeater(inst) and direction(inst, pin) == "INPUT":
                    output = "Y"
                    if (inst, output) in pin_net:
                        todo.append(pin_net[(inst, output)])
        return found

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            driver = None
            for member in placed["nets"].get(net, []):
                if member[0] == "PIN":
                    return member[1]
                if direction(*member) == "OUTPUT":
                    driver = member[0]
            if driver is None:
                return None
            master = components[driver]["master"]
            net = pin_net.get((driver, "CLK" if master.startswith("ICG") else "A"))
        return None

    # Spare flip-flops join no chain (design specification, section 13.1)
    scan_flops = {name for name, entry in components.items()
                  if entry["master"].startswith("SDF") and not name.startswith("spare_")}
    chained = set()
    clocks = {"clk": 0, "ring_clk": 0}
    chain_count = 0
    for port in sorted((name for name in placed["pins"] if name.startswith("scan_in[")),
                       key=lambda name: int(re.search(r"\d+", name).group())):
        chain = []
        stops = next_stops(pin_net.get(("PIN", port)))
        while stops:
            flops = [stop for stop in stops if stop[0] != "PIN"]
            if len(flops) > 1:
                faults.append("chain from %s forks at %s" % (port, chain[-1] if chain else port))
                break
            if not flops:
                break
            flop = flops[0][0]
            if flop in chained:
                faults.append("flop %s is on two chains" % flop)
                break
            chain.append(flop)
            chained.add(flop)
            stops = next_stops(pin_net.get((flop, "QN")))
        ends = [stop[1] for stop in stops if stop[0] == "PIN"]
        index = port[len("scan_in"):]
        if not chain:
            faults.append("%s reaches no scan flop" % port)
            continue
        chain_count += 1
        if ends != ["scan_out" + index]:
            faults.append("chain from %s ends at %s" % (port, ends or "nothing"))
        domains = {clock_root(flop) for flop in chain}
        if len(domains) != 1 or None in domains:
            faults.append("chain from %s mixes clocks %s" % (port, sorted(map(str, domains))))
        else:
            domain = domains.pop()
            clocks[domain] = clocks.get(domain, 0) + 1
        if SYNC_FIRST_STAGE.search(chain[-1]):
            faults.append("chain from %s ends on synchronizer stage %s" % (port, chain[-1]))
        for first, second in zip(chain, chain[1:]):
            if SYNC_FIRST_STAGE.search(first) and second != first.replace(".stage1", ".stage2"):
                faults.append("synchronizer stage %s shifts into %s" % (first, second))
    left = scan_flops - chained
    print("scan: %d chains (%d on clk, %d on ring_clk), %d of %d scan flops chained"
          % (chain_count, clocks.get("clk", 0), clocks.get("ring_clk", 0), len(chained), len(scan_flops)))
    if clocks.get("clk", 0) != CORE_CHAINS or clocks.get("ring_clk", 0) != RING_CHAINS:
        faults.append("chains: %d on clk and %d on ring_clk, target %d and %d"
                      % (clocks.get("clk", 0), clocks.get("ring_clk", 0), CORE_CHAINS, RING_CHAINS))
    if left:
        faults.append("%d scan flops are on no chain, such as %s" % (len(left), sorted(left)[0]))
    plain = [name for name, entry in components.items() if re.match(r"DFF", entry["master"])]
    if plain:
        faults.append("%d flops are not scan flops, such as %s" % (len(plain), plain[0]))


def default_lefs():
    """Cell and macro LEF files of the platform."""
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeram_256x64")]
    return lefs


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description="Holds a placed rxpe to its floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="placed and stitched DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files; default the platform's in $PLATFORM_DIR")
    args = parser.parse_args()

    masters = read_lef(args.lef or default_lefs())
    settings = read_settings(args.settings)

    faults = []
    check_settings(settings, faults)
    check_outline(read_def(args.floorplan), masters, faults)
    placed = read_def(args.placed)
    boxes = check_macros(placed, masters, faults)
    check_keepouts(placed, masters, boxes, faults)
    check_pins(placed, faults)
    check_layers(placed, settings, faults)
    check_chains(placed, masters, faults)

    # At most a few lines of each kind of fault
    shown = {}
    for fault in faults:
        kind = re.sub(r"\S*\d\S*", "#", fault)
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 5:
            print("FAIL " + fault)
        elif shown[kind] == 6:
            print("FAIL ... and more like the last")
    print("check_floorplan: %s (%d faults)" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
