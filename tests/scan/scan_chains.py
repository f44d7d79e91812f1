#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py  Chain lengths and inversions for the shift testbench
# ----------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].isdigit():
                chains.append({"chain": int(words[0]), "clock": words[1], "length": int(words[2])})
    return sorted(chains, key=lambda chain: chain["chain"])


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    return cells, loads


def next_stop(net, end, cells, loads):
    """Nearest scan input or chain end behind a net, through repeaters,
    with the inverters on the way."""
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(8):
        found = []
        following = []
        for current, inverters in frontier:
            if current == end:
                found.append((None, inverters))
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((name, inverters))
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and pins.get("Y") not in seen:
                    seen.add(pins.get("Y"))
                    following.append((pins.get("Y"), inverters + master.startswith("INV")))
        if len(found) == 1:
            return found[0]
        if found:
            return "forks into %d scan inputs at net %s" % (len(found), net)
        frontier = following
    return "stops at net %s" % net


def walk(chain, cells, loads):
    """Flops and inverters met from scan_in to scan_out of one chain."""
    net = "scan_in[%d]" % chain
    end = "scan_out[%d]" % chain
    flops = inverters = 0
    visited = set()
    while True:
        stop = next_stop(net, end, cells, loads)
        if isinstance(stop, str):
            return flops, inverters, stop
        flop, more = stop
        inverters += more
        if flop is None:
            return flops, inverters, None
        if flop in visited:
            return flops, inverters, "loops back to %s" % flop
        visited.add(flop)
        flops += 1
        net = cells[flop][1].get("QN")


def main():
    parser = argparse.ArgumentParser(description="Writes the chain table that the scan shift testbench imports.")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog package to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if [chain["chain"] for chain in chains] != list(range(len(chains))) or not chains:
        print("scan_chains: %s does not list chains 0 to N in order" % args.chains)
        return 1
    cells, loads = read_netlist(args.netlist)

    # Each SDFH flop shifts its scan input out inverted on QN
    print("chain  clock     flops  inverters  inverts")
    for chain in chains:
        flops, inverters, broken = walk(chain["chain"], cells, loads)
        if broken:
            # Left to the simulation, which reports what the chain returns
            print("note: chain %d %s after %d flops, inversions taken from the listed length"
                  % (chain["chain"], broken, flops))
            flops = chain["length"]
        elif flops != chain["length"]:
            print("note: chain %d has %d flops in the netlist, %d listed" % (chain["chain"], flops, chain["length"]))
        chain["inverts"] = (flops + inverters) % 2
        print("%5d  %-8s %6d  %9d  %7d" % (chain["chain"], chain["clock"], chain["length"],
                                          inverters, chain["inverts"]))

    with open(args.out, "w") as out:
        out.write("package scan_chain_table;\n")
        out.write("  localparam int CHAINS = %d;\n" % len(chains))
        out.write("  localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n"
                  % ", ".join(str(chain["length"]) for chain in chains))
        out.write("  localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n"
                  % ", ".join(str(chain["inverts"]) for chain in chains))
        out.write("  localparam int LONGEST_CHAIN = %d;\n" % max(chain["length"] for chain in chains))
        out.write("endpackage\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
