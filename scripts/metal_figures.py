#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_figures.py  Figures of a metal-only change against its start
# ----------------------------------------------------------------------

import argparse
import collections
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
LAYER = re.compile(r"\b(M\d|V\d)\b|\b(VIA\d\d)\w*")


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return text[start:end]


def components(text):
    return {plain(m[0]): (m[1], m[3], m[4], m[5]) for m in COMPONENT.findall(section(text, "COMPONENTS"))}


def net_entries(text, name):
    entries = {}
    for entry in section(text, name).split("\n    - ")[1:]:
        entries[plain(entry.split(None, 1)[0])] = entry
    return entries


def layer_shapes(entry):
    """Wiring statements of one net by layer, as text"""
    routed = entry.split("+ ROUTED", 1)
    shapes = collections.defaultdict(set)
    if len(routed) < 2:
        return shapes
    for statement in re.split(r"\bNEW\b", routed[1]):
        statement = " ".join(statement.split()).rstrip(";").strip()
        match = re.match(r"(M\d)\b", statement)
        if not match:
            continue
        shapes[match.group(1)].add(statement)
        for via in re.findall(r"\b([A-Za-z0-9_]*VIA\d\d\w*|V\d\w*)\b", statement):
            shapes[via_layer(via)].add(statement)
    return shapes


def via_layer(name):
    match = re.search(r"VIA(\d)(\d)", name.upper())
    if match:
        return f"V{min(int(match.group(1)), int(match.group(2)))}"
    match = re.match(r"V(\d)", name)
    return f"V{match.group(1)}" if match else name


def slacks(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3:
                values[fields[0]] = (fields[1], fields[2])
    return values


def worst(values, index):
    numbers = [float(v[index]) for v in values.values() if v[index] not in ("none", "missing")]
    return min(numbers) if numbers else None


def main():
    parser = argparse.ArgumentParser(description="Figures of a metal-only change.")
    parser.add_argument("--start", required=True, help="DEF the change started from")
    parser.add_argument("--final", required=True, help="DEF of the change")
    parser.add_argument("--spares", required=True, help="reports/spares.txt of the base")
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--touched", required=True, help="nets the change routed again")
    parser.add_argument("--before", required=True, help="endpoint slacks before")
    parser.add_argument("--after", required=True, help="endpoint slacks after")
    parser.add_argument("--radius", type=float, default=30.0)
    args = parser.parse_args()

    start = open(args.start).read()
    final = open(args.final).read()
    units = int(UNITS.search(final).group(1))
    before_cells = components(start)
    after_cells = components(final)

    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    common = set(before_cells) & set(after_cells)
    resized = sorted(n for n in common if before_cells[n][0] != after_cells[n][0])
    moved = sorted(n for n in common if before_cells[n][1:] != after_cells[n][1:])

    # Layers whose wiring changed, over every regular and special net
    changed_layers = collections.Counter()
    changed_nets = set()
    for kind in ("NETS", "SPECIALNETS"):
        old = net_entries(start, kind)
        new = net_entries(final, kind)
        for name in set(old) | set(new):
            if old.get(name) == new.get(name):
                continue
            old_shapes = layer_shapes(old.get(name, ""))
            new_shapes = layer_shapes(new.get(name, ""))
            for layer in set(old_shapes) | set(new_shapes):
                if old_shapes.get(layer) != new_shapes.get(layer):
                    changed_layers[layer] += 1
                    changed_nets.add(name)

    # Spares used, and those left near the count-update stage
    anchor = None
    with open(args.spares) as handle:
        for line in handle:
            if line.startswith("anchor "):
                anchor = tuple(float(v) for v in line.split()[1:3])
    if anchor is None:
        sys.exit("metal_figures: the spare report names no anchor")
    used = collections.Counter()
    used_names = set()
    with open(args.spare_map) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#") or not fields:
                continue
            if fields[0] == "used":
                used[fields[1]] = int(fields[2])
            else:
                used_names.add(fields[4])
    near = collections.Counter()
    for name, (master, x, y, orient) in after_cells.items():
        if not name.startswith("spare_") or name in used_names or master.startswith("TIE"):
            continue
        if math.hypot(int(x) / units - anchor[0], int(y) / units - anchor[1]) <= args.radius:
            near[re.sub(r"x[0-9p]+_ASAP7_75t_\w+$", "", master)] += 1

    touched = [line.strip() for line in open(args.touched) if line.strip()]
    before = slacks(args.before)
    after = slacks(args.after)

    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"  {label}: {' '.join(names[:10])}")
    print(f"nets routed again {len(touched)}: {' '.join(touched)}")
    print(f"nets whose wiring changed {len(changed_nets)}")
    print("layers changed " + (", ".join(f"{layer} ({count} nets)" for layer, count in sorted(changed_layers.items())) or "none"))
    print("spares used " + (", ".join(f"{kind} {count}" for kind, count in sorted(used.items())) or "none"))
    print(f"spares left within {args.radius:.0f} um of the count-update stage {sum(near.values())}: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(near.items())))
    print(f"endpoints behind the touched nets {len(after)}")
    for label, index in (("setup at SS", 0), ("hold at FF", 1)):
        old, new = worst(before, index), worst(after, index)
        print(f"worst {label}: before {old} ps, after {new} ps")
    missing = [name for name, value in after.items() if "missing" in value]
    if missing:
        print(f"endpoints not found: {len(missing)}")


if __name__ == "__main__":
    main()
