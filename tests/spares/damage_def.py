#!/usr/bin/env python3
# ----------------------------------------------------------------------
# damage_def.py  A layout with three spare faults, for the spare check's failing case
# ----------------------------------------------------------------------
#
# From a final DEF, writes a copy in which spare_00_AND2x2_0 stands one
# site to the east, its input A has left its tie net for the first signal
# net of the NETS section, and the output Y of spare_00_AND2x2_1 joins
# the tie net spare_00_tie_low_0. scripts/check_spares.py must report all
# three (tests/spares/damaged.expected).

import re
import sys

MOVED = "spare_00_AND2x2_0"
TIED_OUTPUT = "spare_00_AND2x2_1"
TIE_NET = "spare_00_tie_low_0"

source, target = sys.argv[1], sys.argv[2]
done = {"moved": False, "input": False, "output": False, "signal": False}
section = None
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END "):
            section = None
        if section == "components" and stripped.startswith("- %s " % MOVED):
            line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          lambda m: "( %d %s )" % (int(m.group(1)) + 54, m.group(2)), line, count=1)
            done["moved"] = True
        elif section == "nets":
            if "( %s A )" % MOVED in line:
                line = line.replace("( %s A )" % MOVED, "")
                done["input"] = True
            if stripped.startswith("- %s " % TIE_NET):
                line = line.replace("- %s " % TIE_NET, "- %s ( %s Y ) " % (TIE_NET, TIED_OUTPUT), 1)
                done["output"] = True
            elif (not done["signal"] and stripped.startswith("- ") and "spare_" not in stripped
                  and "(" in stripped):
                line = line.replace(" (", " ( %s A ) (" % MOVED, 1)
                done["signal"] = True
        out.write(line)
missing = [name for name, flag in done.items() if not flag]
if missing:
    sys.exit("damage_def: not applied: %s" % ", ".join(missing))
