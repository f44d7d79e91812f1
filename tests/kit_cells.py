#!/usr/bin/env python3
# ----------------------------------------------------------------------
# kit_cells.py  Kit cell models for netlist and RTL simulation
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def kit_files(kit_dir):
    # dff.v repeats three flops of the sequential file for Verilator
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    files.append(os.path.join(kit_dir, "empty.v"))
    return files


def read_models(files):
    models = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODULE.findall(text):
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            models[name] = [(port, directions.get(port, "input")) for port in ports]
    return models


def used_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            cells.update(CELL.findall(handle.read()))
    return sorted(cells)


def wrapper(base, flavour, ports):
    name = "%s_ASAP7_75t_%s" % (base, flavour)
    header = " (%s)" % ", ".join(port for port, _ in ports) if ports else ""
    lines = ["module %s%s;" % (name, header)]
    for port, direction in ports:
        lines.append("    %s %s;" % (direction, port))
    connections = ", ".join(".%s(%s)" % (port, port) for port, _ in ports)
    lines.append("    %s_ASAP7_75t_R rvt (%s);" % (base, connections))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the cell models that a simulation of the given sources needs.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--wrappers", required=True, help="Verilog file of L and SL cells to write")
    parser.add_argument("--list", required=True, help="file list to write: kit models and wrappers")
    parser.add_argument("sources", nargs="+", help="netlist or RTL that instantiates kit cells")
    args = parser.parse_args()

    files = kit_files(args.kit)
    models = read_models(files)

    # The PDK ships RVT models only, and L and SL cells share their function
    missing = []
    wrappers = []
    for base, flavour in used_cells(args.sources):
        model = models.get("%s_ASAP7_75t_R" % base)
        if model is None:
            missing.append("%s_ASAP7_75t_%s" % (base, flavour))
        elif flavour != "R":
            wrappers.append(wrapper(base, flavour, model))
    if missing:
        print("kit_cells: no model for %s" % ", ".join(missing))
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.wrappers)), exist_ok=True)
    with open(args.wrappers, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(wrappers) + "\n")
    with open(args.list, "w") as out:
        for path in files + [args.wrappers]:
            out.write(os.path.abspath(path) + "\n")
    print("kit_cells: %d kit files, %d L and SL cells mapped" % (len(files), len(wrappers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
