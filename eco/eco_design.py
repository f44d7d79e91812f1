#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py  Design description of the late-change source copy
# ----------------------------------------------------------------------

import argparse
import json
import re
from pathlib import Path


def moved(names, source):
    return [f"{source}/{name}" for name in names]


def main():
    parser = argparse.ArgumentParser(description="Point a design description at a patched copy.")
    parser.add_argument("--source", required=True, help="folder of the copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = args.source.rstrip("/")
    design = json.loads(Path(source, "design.json").read_text())
    design["files"] = moved(design["files"], source)
    design["inc"] = moved(design["inc"], source)
    design["model"] = f"{source}/{design['model']}"

    # The testbench reads its case from tests/cases unless +case names it
    bench = design["bench"]
    bench["files"] = moved(bench["files"], source)
    bench["inc"] = moved(bench["inc"], source)
    bench["data"] = moved(bench["data"], source)
    runs = []
    for run in bench["plusargs"]:
        test = re.search(r"\+test=(\w+)", run)
        if test is None:
            raise SystemExit(f"run '{run}' names no test")
        runs.append(f"{run} +case={source}/tests/cases/{test[1]}.hex")
    bench["plusargs"] = runs

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
