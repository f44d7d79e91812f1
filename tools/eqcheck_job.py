#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck_job.py  Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------
# gatesyn ref writes the reference, this script writes the eqcheck job
# and runs it. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the build's real folder with its inputs in
# in/ below it.

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

# Scan outputs carry the chains in the netlist and are tied low in the
# RTL, so both sides drop them; scan_en holds the flops in function
REMOVED_PORTS = ["scan_out"]
CONSTANTS = {"scan_en": 0}
CLOCKS = ["clk", "ring_clk"]
DROPPED_CELLS = re.compile(r"^\s*TAPCELL_\S+\s+\S+\s*\(\s*\);\s*$")


def netlist_copy(source, target):
    """The layout netlist without scan outputs and tap cells."""
    with open(source) as handle:
        text = handle.read()
    for port in REMOVED_PORTS:
        text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                      lambda match: match.group(1) + re.sub(r",?\s*\b%s\b" % port, "", match.group(2)) + ");",
                      text, count=1, flags=re.S)
        text = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port, text, flags=re.M)
    lines = [line for line in text.splitlines(keepends=True) if not DROPPED_CELLS.match(line)]
    with open(target, "w") as handle:
        handle.writelines(lines)


def plain_liberty(path, folder):
    """A readable copy of a Liberty file in the job's input folder."""
    name = os.path.basename(path)
    if name.endswith(".gz"):
        name = name[:-3]
        with gzip.open(path, "rb") as packed, open(os.path.join(folder, name), "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copy(path, os.path.join(folder, name))
    return os.path.join("in", "lib", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    root = os.getcwd()
    work = os.path.join(os.path.realpath(args.build), "eqcheck")
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(inputs, "lib"))

    libraries = os.environ["SLOW_LIBS"].split()
    macros = os.environ["MACRO_MASTERS"].split()

    # Reference from the RTL, macros as boxes
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", args.threads]
    for library in libraries:
        command += ["--lib", library]
    declared = "".join(open(source).read() for source in args.sources)
    for master in macros:
        if re.search(r"\bmodule\s+%s\b" % master, declared):
            command += ["--blackbox", master]
    for port in REMOVED_PORTS:
        command += ["--remove-port", port]
    command += [os.path.join(root, source) for source in args.sources]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True)

    findings = open(os.path.join(inputs, "ref.findings")).read().split("\n")
    loose = [line for line in findings if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in loose:
        print("reference finding: " + line)

    netlist_copy(os.path.join(root, args.netlist), os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.join(root, args.stages), os.path.join(inputs, "st"))
    liberty = [plain_liberty(library, os.path.join(inputs, "lib")) for library in libraries]

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % ", ".join("'%s'" % path for path in liberty),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in CLOCKS),
        "control_rule: off",
        "constants: {%s}" % ", ".join("%s: %d" % item for item in CONSTANTS.items()),
        "hints: ['in/st']",
        "threads: %s" % args.threads,
        "budget_wall_s: %s" % args.wall,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print("eqcheck: %s (exit %d), job and log in %s" % (verdict, result.returncode, work))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
