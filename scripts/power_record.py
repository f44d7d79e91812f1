#!/usr/bin/env python3
"""Power and area record of one sign-off run.

Reads a sign-off run's folder (report.json, power/instances.tsv,
activity/activity.tcl, power/macro*.lib) and the kit's cell LEFs, and
prints reStructuredText tables:

* the run's power figures by kind;
* power, cells and cell area by group of cells;
* each SRAM macro by clock pin: the cycles in which its enable is high in
  the workload, and the pin's clock energy from the macro's Liberty;
* register and clock gate power by unit (first name of the instance
  path), with the share of register clock edges that leave the value as
  it was;
* the widest register buses clocked while their value does not change.

The activity is the sign-off's own: transitions per second and the share
of time high of each pin over the workload. A cycle's enable is taken as
high for the share of time the pin is high, which holds for enables that
change once per cycle after the clock edge.

Usage: power_record.py SIGNOFF_RUN_DIR --lef-dir DIR [--label NAME] [--top N]
"""

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys



def fail(message):
    sys.exit(f"power_record: {message}")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    # The file ends with the loop that applies the table
    tail = lines.index(next(line for line in lines if line.startswith("foreach ")))
    for line in lines[:tail]:
        match = pattern.match(line)
        if not match:
            fail(f"{path}: unread line {line.strip()[:80]}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unread line {line.strip()[:80]}")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    return rows


def read_cell_areas(KIT_LEF):
    areas = {}
    lefs = glob.glob(os.path.join(KIT_LEF, "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(KIT_LEF, "asap7sc7p5t_DF*.lef"))
    lefs += glob.glob(os.path.join(KIT_LEF, "fake*.lef"))
    if not lefs:
        fail(f"no cell LEF in {KIT_LEF}")
    for lef in lefs:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return areas


def clock_pin_energy(lib_paths):
    """Energy in pJ of one clock cycle (a rise and a fall) at each clock pin."""
    energy = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            fail(f"{path}: no cell")
        for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
            body = text[pin.end():pin.end() + 1500]
            if not re.search(r"clock\s*:\s*true", body.split("pin(")[0]):
                continue
            rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
            fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
            if not rise or not fall:
                fail(f"{path}: clock pin {pin.group(1)} without rise and fall power")
            value = max(map(float, rise.group(1).split(","))) + max(map(float, fall.group(1).split(",")))
            energy[(cell.group(1), pin.group(1))] = value
    return energy


def group_of(name, cell):
    if cell.startswith("fake"):
        return "SRAM macros"
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "physical"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(S?DFF?|DHL|DLL|ASYNC)", cell):
        return "registers"
    if re.match(r"(clkbuf_|sram_clock_buffer_|sram_clock_root|clock_root_delay|clkload)", name):
        return "clock tree buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if cell.startswith("TIE"):
        return "tie cells"
    return "other logic"


def unit_of(name):
    if "." not in name:
        return "(top)"
    return name.split(".")[0]


def table(header, rows, widths=None):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(w) for value, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def title(text):
    return [text, "~" * len(text)]


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run_dir")
    parser.add_argument("--label", default="")
    parser.add_argument("--top", type=int, default=25)
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF folder")
    args = parser.parse_args()

    report_path = os.path.join(args.run_dir, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    report = json.load(open(report_path))
    figures = {key: (value["value"] if isinstance(value, dict) else value)
               for key, value in report.get("figures", {}).items()}
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{report_path} has no {key}")
    # The period: the timing figure, or the power check's own item (a run
    # of the power check alone)
    period = figures.get("period_ns")
    if period is None:
        for item in report.get("checks", {}).get("power", {}).get("items", []):
            match = re.search(r"signs it off at ([0-9.]+) ns", item.get("text", ""))
            if item.get("name") == "period/clk" and match:
                period = float(match.group(1))
    if period is None:
        fail(f"{report_path} gives no period of clk")
    cycles = figures["workload_ns"] / period
    rows = read_instances(os.path.join(args.run_dir, "power", "instances.tsv"))
    activity = read_activity(os.path.join(args.run_dir, "activity", "activity.tcl"))
    areas = read_cell_areas(args.lef_dir)
    energy = clock_pin_energy(sorted(glob.glob(os.path.join(args.run_dir, "power", "macro*.lib"))))
    if not energy:
        fail("no clock pin energy in the macros' Liberty")

    out = []
    label = f" ({args.label})" if args.label else ""
    out.extend(title(f"Power figures by kind{label}"))
    out.append("")
    kinds = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    out.append(table(["Figure", "mW"], [[k, f"{figures[k]:.2f}"] for k in kinds if k in figures]))
    out.append("")
    out.append(f"Workload: {figures['workload_ns']:.1f} ns, {cycles:.0f} cycles of clk at {period} ns.")
    out.append("")

    # Groups
    groups = collections.OrderedDict()
    for name in ["SRAM macros", "registers", "clock gates", "clock tree buffers", "hold buffers",
                 "tie cells", "other logic", "physical"]:
        groups[name] = [0, 0.0, 0.0, 0.0, 0.0]
    missing_area = set()
    for name, cell, internal, switching, leakage, total in rows:
        group = groups[group_of(name, cell)]
        group[0] += 1
        group[1] += total
        group[2] += internal
        group[3] += switching + leakage
        if cell in areas:
            group[4] += areas[cell]
        else:
            missing_area.add(cell)
    if missing_area:
        fail(f"no LEF size for {sorted(missing_area)[:5]}")
    liberty_total = sum(group[1] for group in groups.values())
    fixed = figures["power_mw"] - liberty_total * 1e3
    out.extend(title("Power, cells and cell area by group"))
    out.append("")
    group_rows = []
    for name, (count, total, internal, other, area) in groups.items():
        if name == "physical":
            continue
        group_rows.append([name, f"{count:,}", f"{area:,.1f}", mw(internal), mw(other), mw(total)])
    cells = sum(g[0] for n, g in groups.items() if n not in ("physical",))
    area = sum(g[4] for n, g in groups.items() if n not in ("physical", "SRAM macros"))
    group_rows.append(["SRAM macros, fixed estimate", "", "", "", "", f"{fixed:.2f}"])
    group_rows.append(["total", f"{cells:,}", f"{area:,.1f} + macros", "", "", f"{figures['power_mw']:.2f}"])
    out.append(table(["Group", "Cells", "Area um2", "Internal mW", "Switching+leakage mW", "Total mW"], group_rows))
    out.append("")
    out.append("The fixed estimate is the sign-off's power less the sum of the instances, the")
    out.append("limits' per-macro figure added to each macro.")
    out.append("")

    # Macros by clock pin
    out.extend(title("SRAM macros by clock pin"))
    out.append("")
    macro_rows = []
    macro_total = 0.0
    for name, cell, internal, switching, leakage, total in sorted(rows):
        if not cell.startswith("fake"):
            continue
        macro_total += total
        if cell.startswith("fakeregfile"):
            pins = [("wclk", "wen_in", "write"), ("rclk", "ren_in", "read")]
        else:
            pins = [("clk", "ce_in", "access")]
        for clock, enable, kind in pins:
            if (cell, clock) not in energy:
                fail(f"no Liberty clock energy for {cell}/{clock}")
            clock_act = activity.get(f"{name}.{clock}")
            enable_act = activity.get(f"{name}.{enable}")
            if clock_act is None or enable_act is None:
                fail(f"no activity for {name}.{clock} or {name}.{enable}")
            edges = clock_act[0] / 2 * figures["workload_ns"] * 1e-9
            pin_mw = clock_act[0] / 2 * energy[(cell, clock)] * 1e-12 * 1e3
            extra = ""
            if cell.startswith("fakeram"):
                write = activity.get(f"{name}.we_in")
                if write is None:
                    fail(f"no activity for {name}.we_in")
                extra = f"{write[1] * 100:.1f}"
            macro_rows.append([name.replace(".macro", ""), clock, f"{edges / cycles * 100:.1f}",
                               kind, f"{enable_act[1] * 100:.1f}", extra, f"{pin_mw:.2f}"])
    out.append(table(["Macro", "Pin", "Clocked %", "Enable", "Enable high %", "we_in high %", "Pin mW"],
                     macro_rows))
    out.append("")
    out.append(f"Clock pin energy per cycle from the macros' Liberty: "
               + ", ".join(f"{c}/{p} {e:.3f} pJ" for (c, p), e in sorted(energy.items()))
               + f". Macros' Liberty power in all: {macro_total * 1e3:.2f} mW.")
    out.append("")

    # Registers by unit. A register is on a free clock when it sees every
    # edge of clk or of ring_clk (each port's activity), else on a gated one.
    root_edges = [activity[port][0] / 2 for port in ("clk", "ring_clk") if port in activity]
    if len(root_edges) != 2:
        fail("no activity for the clk and ring_clk ports")

    def free_running(edges):
        return any(abs(edges - root) <= 0.01 * root for root in root_edges)

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0, 0.0, 0, 0.0])
    buses = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, ""])
    unmatched = []
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        unit = units[unit_of(name)]
        if group == "clock gates":
            unit[6] += 1
            unit[7] += total
            continue
        if group != "registers":
            continue
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if clock is None or output is None:
            unmatched.append(name)
            continue
        edges = clock[0] / 2
        changes = min(output[0], edges)
        idle = 1 - changes / edges if edges else 0.0
        unit[0] += 1
        unit[1] += total
        unit[2] += edges
        unit[3] += edges - changes
        gated = not free_running(edges)
        if gated:
            unit[4] += 1
        unit[5] += total * idle
        stem = re.sub(r"\$_.*$", "", name)
        stem = re.sub(r"\[\d+\]$", "", stem)
        bus = buses[stem]
        bus[0] += 1
        bus[1] += total
        bus[2] += edges
        bus[3] += edges - changes
        bus[4] += total * idle
        bus[5] = "gated" if gated else "free"
    if unmatched:
        fail(f"{len(unmatched)} registers without CLK or Q activity, e.g. {unmatched[:3]}")
    out.extend(title("Registers and clock gates by unit"))
    out.append("")
    unit_rows = []
    totals = [0, 0.0, 0.0, 0.0, 0, 0.0, 0, 0.0]
    for name in sorted(units, key=lambda n: -units[n][1]):
        u = units[name]
        if not u[0] and not u[6]:
            continue
        unit_rows.append([name, f"{u[0]:,}", mw(u[1]), f"{u[4]:,}",
                          f"{(u[3] / u[2] * 100) if u[2] else 0:.1f}", mw(u[5]), u[6], mw(u[7])])
        totals = [a + b for a, b in zip(totals, u)]
    unit_rows.append(["total", f"{totals[0]:,}", mw(totals[1]), f"{totals[4]:,}",
                      f"{totals[3] / totals[2] * 100:.1f}", mw(totals[5]), totals[6], mw(totals[7])])
    out.append(table(["Unit", "Registers", "Register mW", "On gated clock", "Idle edges %",
                      "Idle-edge mW", "Clock gates", "Gate mW"], unit_rows))
    out.append("")
    out.append("Idle edges are clock edges after which the register holds the value it had;")
    out.append("idle-edge power is each register's power times its share of idle edges.")
    out.append("")

    out.extend(title(f"Register buses by idle-edge power (the {args.top} largest)"))
    out.append("")
    bus_rows = []
    for stem in sorted(buses, key=lambda s: -buses[s][4])[:args.top]:
        b = buses[stem]
        bus_rows.append([stem, b[0], b[5], f"{b[3] / b[2] * 100 if b[2] else 0:.1f}", mw(b[1]), mw(b[4])])
    out.append(table(["Bus", "Width", "Clock", "Idle edges %", "Power mW", "Idle-edge mW"], bus_rows))
    out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
