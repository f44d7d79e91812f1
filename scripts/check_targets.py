#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_targets.py  Outline, pin edge and Vt targets of a routed rxpe
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan

# Targets
SLVT_SHARE = 0.25

PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")


def check_same_outline(start, final, faults):
    for name in ("die", "core"):
        if any(abs(a - b) > 1e-3 for a, b in zip(start[name], final[name])):
            faults.append("routed %s %s differs from the floorplan's %s" % (name, final[name], start[name]))


def check_threshold_mix(final, masters, faults):
    cells = 0
    slvt = 0
    for entry in final["components"].values():
        master = entry["master"]
        if masters.get(master, {}).get("class") == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += master.endswith("_SL")
    share = slvt / cells if cells else 0.0
    print("threshold mix: %d of %d cells SLVT (%.1f%%)" % (slvt, cells, 100 * share))
    if not cells:
        faults.append("the routed design has no standard cells")
    elif share > SLVT_SHARE:
        faults.append("%d of %d cells are SLVT (%.1f%%), at most %.0f%% allowed"
                      % (slvt, cells, 100 * share, 100 * SLVT_SHARE))


def main():
    parser = argparse.ArgumentParser(description="Holds a routed rxpe to the targets that sign-off does not measure.")
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--final", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files; default the platform's in $PLATFORM_DIR")
    args = parser.parse_args()

    # A missing database is a failure, never a skipped check
    for path, what in ((args.floorplan, "floorplan"), (args.final, "routed database")):
        if not os.path.exists(path):
            print("FAIL no %s: %s does not exist" % (what, path))
            print("check_targets: FAIL (nothing measured)")
            return 1

    lefs = args.lef or floorplan.default_lefs()
    masters = floorplan.read_lef(lefs)

    faults = []
    start = floorplan.read_def(args.floorplan)
    final = floorplan.read_def(args.final)
    floorplan.check_outline(start, masters, faults)
    check_same_outline(start, final, faults)
    floorplan.check_pins(final, faults)
    check_threshold_mix(final, masters, faults)

    for fault in faults:
        print("FAIL " + fault)
    print("check_targets: %s (%d faults)" % ("FAIL" if faults else "PASS", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
