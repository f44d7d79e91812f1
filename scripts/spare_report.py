#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_report.py  Spare-cell count, area and leakage by region
# ----------------------------------------------------------------------

import argparse
import collections
import glob
import gzip
import re
import sys

WHEN = re.compile(r'leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([0-9.eE+-]+)\s*;\s*when\s*:\s*"([^"]*)"\s*;\s*related_pg_pin\s*:\s*(\w+)', re.S)
CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
PIN = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)')
UNIT = re.compile(r'leakage_power_unit\s*:\s*"?1?(\w+)"?')
SCALE = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}


def cell_texts(paths, masters):
    """Text of each wanted cell, and the leakage unit"""
    texts = {}
    unit = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        match = UNIT.search(text)
        if match:
            unit = match.group(1)
        starts = [(m.start(), m.end(), m.group(1)) for m in CELL.finditer(text)]
        for index, (start, end, name) in enumerate(starts):
            if name in masters:
                stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                texts[name] = text[end:stop]
    return texts, unit


def low_input_leakage(text):
    """VDD leakage in the state with every input low"""
    inputs = {name for name, body in PIN.findall(text) if re.search(r'direction\s*:\s*input', body)}
    for value, when, pin in WHEN.findall(text):
        if pin != "VDD":
            continue
        terms = [term.strip(" ()") for term in when.split("*")]
        if all(term.startswith("!") for term in terms if term.lstrip("!") in inputs) and \
                inputs <= {term.lstrip("!") for term in terms}:
            return float(value)
    return None


def main():
    parser = argparse.ArgumentParser(description="Spare cells by kind and region, with leakage.")
    parser.add_argument("report", help="reports/spares.txt of the layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty files")
    args = parser.parse_args()

    islands = []
    kinds = collections.Counter()
    anchor = None
    with open(args.report) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "anchor":
                anchor = (float(fields[1]), float(fields[2]))
            elif fields[0] == "island":
                islands.append((fields[1], fields[2], float(fields[5]), int(fields[6])))
            elif fields[0] == "kind":
                kinds[fields[1]] = int(fields[2])
    if not islands or not kinds or anchor is None:
        sys.exit(f"spare_report: {args.report} lists no islands, kinds or anchor")

    paths = [path for pattern in args.liberty for path in glob.glob(pattern)]
    texts, unit = cell_texts(paths, set(kinds))
    if unit not in SCALE:
        sys.exit(f"spare_report: leakage unit '{unit}' not understood")
    missing = sorted(set(kinds) - set(texts))
    if missing:
        sys.exit(f"spare_report: no Liberty cell for {', '.join(missing)}")

    total_nw = 0.0
    print(f"{'Kind':<24}{'Cells':>7}{'Leakage nW':>12}")
    for master in sorted(kinds):
        leakage = low_input_leakage(texts[master])
        if leakage is None:
            sys.exit(f"spare_report: {master} has no VDD leakage state with every input low")
        cell_nw = leakage * SCALE[unit] / 1e-9
        total_nw += cell_nw * kinds[master]
        print(f"{master:<24}{kinds[master]:>7}{cell_nw * kinds[master]:>12.2f}")
    print(f"{'Total':<24}{sum(kinds.values()):>7}{total_nw:>12.2f}")

    regions = collections.defaultdict(lambda: [0, 0, 0.0])
    for label, region, distance, cells in islands:
        regions[region][0] += 1
        regions[region][1] += cells
        regions[region][2] = max(regions[region][2], distance)
    print()
    print(f"{'Region':<10}{'Islands':>8}{'Cells':>7}{'Farthest um':>13}")
    for region, (count, cells, farthest) in sorted(regions.items()):
        print(f"{region:<10}{count:>8}{cells:>7}{farthest:>13.1f}")


if __name__ == "__main__":
    main()
