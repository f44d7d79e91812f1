#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py  Spare cells left where the base placed them, on their ties
# ----------------------------------------------------------------------
#
# Reads the base's final DEF and the final DEF of each revision. Every
# spare cell (named spare_<island>_<master>_<n> by flow/spares.tcl, rxpe
# design specification, section 13.1) and every island tie
# (spare_<island>_tie_<row>) must stand in each revision with the
# master, place, orientation and FIXED status it has in the base. Every
# input pin of a spare that no metal change has used must be on its
# island's tie net (spare_<island>_tie_low_<row>), and every output pin
# on no net. A tie net holds its tie's output and spare inputs alone.
# Spares that a metal change used are read from its mapping report
# (scripts/metal_map.py map) and are judged by place alone.
#
# Exit status: 0 when no fault is found, 1 on faults, 2 when an input
# cannot be read or holds no spare.

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\S+)_(\d+)$")
TIE = re.compile(r"^spare_(\d+)_tie_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d+)_tie_low_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail_input(message):
    print("check_spares: %s" % message)
    sys.exit(2)


def read_lef_pins(paths):
    """Signal pins of each master with their direction"""
    masters = {}
    for path in paths:
        master = None
        pin = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail_input("cannot read %s: %s" % (path, error))
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master and len(words) > 1:
                pin = words[1]
                masters[master][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin]["direction"] = words[1]
            elif words[0] == "USE" and master and pin:
                masters[master][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def read_def(path):
    """Spare and tie components, and the connections of every net to them"""
    components = {}
    nets = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        fail_input("cannot read %s: %s" % (path, error))
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                statement = []
                continue
            if section == "components":
                if stripped.startswith("- spare_"):
                    match = COMPONENT.match(stripped)
                    if not match:
                        fail_input("%s: unparsed component line: %s" % (path, stripped))
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, status, int(x), int(y), orient)
                continue
            # Nets: a statement runs from '- name' to ';'
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            name = text.split()[1]
            head = text.split(" + ")[0]
            for inst, pin in CONNECTION.findall(head):
                if inst.startswith("spare_") or TIE_NET.match(name):
                    nets.setdefault(name, []).append((inst, pin))
    if not components:
        fail_input("%s holds no spare cell" % path)
    return components, nets


def read_used(path):
    used = set()
    if not path:
        return used
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_input("cannot read %s: %s" % (path, error))
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        # Count of spares used by function, e.g. "used INV 1"
        if words[0] == "used" and len(words) == 3 and words[2].isdigit():
            continue
        if len(words) < 5 or not SPARE.match(words[4]):
            fail_input("%s: unparsed mapping line: %s" % (path, line))
        used.add(words[4])
    return used


def check_layout(path, base, lef, used):
    faults = []
    components, nets = read_def(path)
    for name, place in sorted(base.items()):
        if name not in components:
            faults.append("%s: %s is missing" % (path, name))
        elif components[name] != place:
            faults.append("%s: %s is %s, in the base %s" % (path, name, components[name], place))
    for name in sorted(set(components) - set(base)):
        faults.append("%s: %s is not in the base" % (path, name))

    # Pins of the spares and ties on each net
    pins_on = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_on.setdefault(inst, {}).setdefault(pin, []).append(net)
        if TIE_NET.match(net):
            island, row = TIE_NET.match(net).groups()
            ties = [(i, p) for i, p in connections if TIE.match(i)]
            if ties != [("spare_%s_tie_%s" % (island, row), "L")]:
                faults.append("%s: tie net %s is driven by %s" % (path, net, ties or "nothing"))
            for inst, pin in connections:
                if not (SPARE.match(inst) or TIE.match(inst)):
                    faults.append("%s: tie net %s reaches %s %s, which is no spare" % (path, net, inst, pin))

    tied = 0
    for name in sorted(components):
        if TIE.match(name) or name in used:
            continue
        match = SPARE.match(name)
        if not match:
            faults.append("%s: %s is named as neither spare nor tie" % (path, name))
            continue
        master = components[name][0]
        if master not in lef:
            faults.append("%s: %s has master %s, which no LEF holds" % (path, name, master))
            continue
        island = match.group(1)
        good = True
        for pin, info in sorted(lef[master].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            on = pins_on.get(name, {}).get(pin, [])
            if info["direction"] == "INPUT":
                if len(on) != 1 or not TIE_NET.match(on[0]) or TIE_NET.match(on[0]).group(1) != island:
                    faults.append("%s: %s input %s is on %s, not its island's tie" % (path, name, pin, on or "no net"))
                    good = False
            elif on:
                faults.append("%s: %s output %s is on %s" % (path, name, pin, on))
                good = False
        extra = set(pins_on.get(name, {})) - set(lef[master])
        for pin in sorted(extra):
            faults.append("%s: %s pin %s is not a pin of %s" % (path, name, pin, master))
            good = False
        if good:
            tied += 1
    spares = sum(1 for name in components if not TIE.match(name))
    return faults, spares, len(components) - spares, tied


def main():
    parser = argparse.ArgumentParser(description="Spare cells kept in place and on their ties.")
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    parser.add_argument("--used", help="mapping report of a metal change (spares it used)")
    parser.add_argument("layouts", nargs="+", help="final DEFs to judge")
    args = parser.parse_args()

    lef = read_lef_pins(args.lef)
    base, _ = read_def(args.base)
    used = read_used(args.used)
    faults = []
    for path in args.layouts:
        found, spares, ties, tied = check_layout(path, base, lef, used)
        faults.extend(found)
        print("spares: %s: %d spares and %d island ties; %d spares on their ties, %d used by a metal change"
              % (path, spares, ties, tied, len(used & set(base))))
    for fault in faults:
        print("FAULT " + fault)
    print("check_spares: %s (%d faults)" % ("PASS" if not faults else "FAIL", len(faults)))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
