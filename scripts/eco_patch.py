#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py  Netlist difference as edits of the routed database
# ----------------------------------------------------------------------

import argparse
import collections
import copy
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:(?:wire|logic)\s+)?(\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)

CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^BUF")


def function_of(master):
    """Cell function without drive strength or threshold flavour"""
    if master.startswith("fake"):
        return master
    return re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_\w+$", "", master)


class Netlist:
    def __init__(self, path, macro_outputs):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for direction, bus, high, low, name in PORT.findall(text):
            name = name.strip()
            bits = [name] if not bus else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.strip().lstrip("\\")
            pins = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    nets = [part.strip() for part in net[1:-1].split(",")]
                    for index, bit in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = self.net_name(bit)
                elif net:
                    pins[pin] = self.net_name(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base in CELL_OUTPUTS or (master.startswith("fake") and base in macro_outputs):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def drop(self, pattern):
        """Take out cells that no logic reads, such as spares and their ties"""
        matcher = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        dropped = {n for n in self.cells if matcher.match(n)}
        for name in dropped:
            for pin, net in self.cells[name][1].items():
                if self.driver.get(net) == (name, pin):
                    readers = [load for load in self.loads.get(net, []) if load[0] not in dropped]
                    if readers:
                        sys.exit(f"eco_patch: {name} drives {net}, which {readers[0][0]} reads")
                    del self.driver[net]
                    self.loads.pop(net, None)
                elif (name, pin) in self.loads.get(net, []):
                    self.loads[net].remove((name, pin))
        for name in dropped:
            del self.cells[name]

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        match = re.match(r"^(\w+)\s*\[(\d+)\]$", text)
        if match:
            return f"{match.group(1)}[{match.group(2)}]"
        return text

    def is_leaf(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fake")

    def levels(self):
        """Logic depth of every driven net from registers and ports"""
        level = {}
        for start in self.driver:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in level:
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                master, pins = self.cells[name]
                if self.is_leaf(name):
                    level[net] = 0
                    stack.pop()
                    continue
                inputs = [n for p, n in pins.items() if p not in CELL_OUTPUTS and n in self.driver]
                pending = [n for n in inputs if n not in level]
                if pending:
                    stack.extend(pending)
                    continue
                step = 0 if BUFFER.match(master) else 1
                level[net] = step + max([level[n] for n in inputs], default=0)
                stack.pop()
        return level

    def heights(self):
        """Gates between every net and the registers it reaches"""
        height = {}
        order = sorted(self.levels().items(), key=lambda item: -item[1])
        for net, _ in order:
            best = 0
            for name, pin in self.loads.get(net, []):
                if self.is_leaf(name):
                    continue
                master, pins = self.cells[name]
                step = 0 if BUFFER.match(master) else 1
                for out_pin, out_net in pins.items():
                    if out_pin in CELL_OUTPUTS:
                        best = max(best, step + height.get(out_net, 0))
            height[net] = best
        return height

    def signatures(self, functions, width, seed, overrides=None):
        """Random simulation of every net; leaves draw by their names"""
        mask = (1 << width) - 1
        value = {"1'b0": 0, "1'h0": 0, "1'b1": mask, "1'h1": mask}
        value.update(overrides or {})

        # Four kinds of pattern, a quarter each: independent bits, bits
        # equal across words of the same bit index (so that compares of
        # two words come out true), mostly zeros and mostly ones
        quarter = width // 4

        def leaf(key):
            draw = random.Random(f"{seed}:{key}")
            index = re.findall(r"\[(\d+)\]", str(key))
            by_index = random.Random(f"{seed}:index:{index[-1] if index else ''}")
            sparse = mask >> (3 * quarter)
            dense = 0
            for _ in range(5):
                sparse &= draw.getrandbits(quarter)
                dense |= draw.getrandbits(quarter)
            return (draw.getrandbits(quarter) | by_index.getrandbits(quarter) << quarter
                    | sparse << (2 * quarter) | dense << (3 * quarter))

        order = []
        state = {}
        for net in list(self.driver) + list(self.loads):
            if net in value or state.get(net) == 2:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in value or state.get(top) == 2:
                    stack.pop()
                    continue
                if top not in self.driver:
                    value[top] = leaf(("port", top))
                    state[top] = 2
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                master, pins = self.cells[name]
                if self.is_leaf(name):
                    value[top] = leaf((name, pin))
                    state[top] = 2
                    stack.pop()
                    continue
                inputs = [n for p, n in pins.items() if p not in CELL_OUTPUTS]
                pending = [n for n in inputs if n not in value and state.get(n) != 2]
                if pending and state.get(top) != 1:
                    state[top] = 1
                    stack.extend(pending)
                    continue
                expression = functions.get((master, pin))
                if expression in ("1", "0"):
                    expression = "mask" if expression == "1" else "0"
                if expression is None:
                    sys.exit(f"eco_patch: no function for {master}/{pin}")
                scope = {p: value[n] for p, n in pins.items() if p not in CELL_OUTPUTS}
                scope["mask"] = mask
                value[top] = eval(expression, {}, scope) & mask
                state[top] = 2
                stack.pop()
        return value


def read_functions(liberty_files):
    """Output functions of the kit's cells, as Python expressions"""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = text
    return functions


def endpoints(netlist, macro_outputs):
    """Inputs of registers, clock gates and macros, and output ports"""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_leaf(name):
            continue
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in CELL_OUTPUTS or (master.startswith("fake") and base in macro_outputs):
                continue
            points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the change")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-outputs", default="rdata_out,rd_out,dout")
    parser.add_argument("--width", type=int, default=16384, help="random patterns")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--tcl", required=True, help="edits for the layout tool")
    parser.add_argument("--report", required=True)
    parser.add_argument("--debug", action="store_true")
    parser.add_argument("--arrivals", help="latest arrival at each cell output of the layout, ps")
    parser.add_argument("--required", type=float, default=1060.0,
                        help="latest arrival, ps, that a register's input may have")
    parser.add_argument("--level-delay", type=float, default=30.0,
                        help="delay of one new gate, ps, at the slow corner")
    parser.add_argument("--strict", nargs="*", default=[],
                        help="new registers whose logic reuses no layout gate near them")
    parser.add_argument("--strict-depth", type=int, default=99,
                        help="gates from such a register within which no layout net is reused")
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="outputs that the layout drives otherwise, such as scan outputs")
    parser.add_argument("--hooks", help="Tcl file whose eco_hooks list names the hook nets")
    parser.add_argument("--spares", default="spare_*",
                        help="layout cells that the patch neither reads nor counts as logic")
    parser.add_argument("--untouched", nargs="*", default=[],
                        help="endpoints that must not change; the search stops if one does")
    parser.add_argument("--avoid-nets", nargs="+",
                        help="files of layout nets that the patch never reuses or loads, one a line, or Tcl hook lists")
    parser.add_argument("--cell-prefix", default="eco_",
                        help="names of new cells, which must not be those of layout cells")
    parser.add_argument("--apart-behind-hooks", action="store_true",
                        help="reuse no layout net that lies behind a hook")
    parser.add_argument("--keep-apart", default="*tie.tie_*",
                        help="cells whose nets the patch never reuses, such as the metal-programmable ties")
    args = parser.parse_args()
    hook_patterns = []
    if args.hooks:
        with open(args.hooks) as handle:
            text = handle.read()
        for block in re.findall(r"set\s+\w+_hooks\s*\{([^}]*)\}", text):
            for word in block.split():
                hook_patterns.append(re.compile(re.escape(word).replace(r"\*", ".*") + "$"))

    functions = read_functions(args.liberty)
    macro_outputs = set(args.macro_outputs.split(","))
    base = Netlist(args.layout, macro_outputs)
    base.drop(args.spares)
    taken = [name for name in base.cells if re.match(re.escape(args.cell_prefix) + r"\d+$", name)]
    if taken:
        sys.exit(f"eco_patch: layout cells such as {taken[0]} already use the prefix {args.cell_prefix}")
    patched = Netlist(args.patched, macro_outputs)
    base_value = base.signatures(functions, args.width, args.seed)
    patched_value = patched.signatures(functions, args.width, args.seed)

    # Hook nets keep their names in both netlists. Each one whose value
    # changed is driven anew, and the layout is simulated again with the
    # new values on them, so that the walk below sees what is left.
    base_before = base_value
    if args.debug:
        for net in sorted(set(patched.driver) | set(base.driver)):
            if any(pattern.match(net) for pattern in hook_patterns):
                print("hook", net, net in patched.driver, net in base.driver,
                      net in patched_value and net in base_value and patched_value[net] != base_value[net],
                      len(patched.loads.get(net, [])), len(base.loads.get(net, [])))
    patched_points_all = endpoints(patched, macro_outputs)
    base_points_all = endpoints(base, macro_outputs)

    # Hooks are taken from the inputs forward: a hook whose new value
    # follows from hooks before it is left as it is
    level = base.levels()
    arrivals = {}
    if args.arrivals:
        with open(args.arrivals) as handle:
            for line in handle:
                name, pin, arrival = line.split()
                arrivals[(name, pin)] = float(arrival)
    hook_nets = sorted(net for net in set(patched.driver) & set(base.driver)
                       if any(pattern.match(net) for pattern in hook_patterns))
    hooks = {}
    hook_source = {}
    hook_old = {}
    while True:
        differing = [net for net in hook_nets if net not in hooks and patched_value[net] != base_value[net]]
        if not differing:
            break
        first = min(level[net] for net in differing)
        for net in differing:
            if level[net] == first:
                hooks[net] = patched_value[net]
                hook_old[net] = base_value[net]
        base_value = base.signatures(functions, args.width, args.seed, hooks)

        # The layout may hold copies of a hook, made by timing repair, which
        # serve some of its loads; each takes the hook's new value, or its
        # complement, where that leaves fewer ends to mend
        mask = (1 << args.width) - 1

        def misses(values):
            count = sum(1 for net in hook_nets if net not in hooks and patched_value[net] != values[net])
            for point, net in patched_points_all.items():
                if point in base_points_all and patched_value[net] != values.get(base_points_all[point]):
                    count += 1
            return count

        for net in [n for n in hooks if level[n] == first]:
            old = base_before[net]
            copies = {}
            for other in base.driver:
                if other in hooks or base.is_leaf(base.driver[other][0]) or other not in base_before:
                    continue
                if base_before[other] == old:
                    copies[other] = patched_value[net]
                    hook_source[other] = (net, False)
                    hook_old[other] = base_value[other]
                elif base_before[other] == old ^ mask:
                    copies[other] = patched_value[net] ^ mask
                    hook_source[other] = (net, True)
                    hook_old[other] = base_value[other]
            if not copies:
                continue
            trial = dict(hooks)
            trial.update(copies)
            trial_value = base.signatures(functions, args.width, args.seed, trial)
            if misses(trial_value) < misses(base_value):
                hooks = trial
                base_value = trial_value
    # Layout nets by value, each named by its driving pin. Registers,
    # macros and ports come first, then gates, buffers last.
    def rank(net):
        if net not in base.driver:
            return 0
        name = base.driver[net][0]
        master = base.cells[name][0]
        if base.is_leaf(name):
            return 0
        return 2 if BUFFER.match(master) or master.startswith("INV") else 1
    # A second, independent draw of every value. A layout net is reused,
    # and the edits are accepted, only where both draws agree, since one
    # draw can miss a condition that is true in few patterns.
    seed2 = args.seed + ":second"
    mask2 = (1 << args.width) - 1
    patched_value2 = patched.signatures(functions, args.width, seed2)
    hooks2 = {}
    for net in hooks:
        source, inverted = hook_source.get(net, (net, False))
        hooks2[net] = patched_value2[source] ^ (mask2 if inverted else 0)
    base_value2 = base.signatures(functions, args.width, seed2, hooks2)

    # Nets that the hooks leave alone serve anywhere. The inputs of a new
    # register may also take nets behind the hooks, since the register
    # closes any loop through them.
    apart_cell = re.compile(re.escape(args.keep_apart).replace(r"\*", ".*") + "$")
    apart = {net for net, (cell, pin) in base.driver.items() if apart_cell.match(cell)}
    for avoid in args.avoid_nets or []:
        with open(avoid) as handle:
            text = handle.read()
        if avoid.endswith(".tcl"):
            words = [w for block in re.findall(r"set\s+\w+_hooks\s*\{([^}]*)\}", text) for w in block.split()]
        else:
            words = [line.replace("\\", "") for line in text.splitlines() if line.strip()]
        apart |= {Netlist.net_name(word) for word in words}

    # Nets behind a hook in the layout are never reused for logic ahead of
    # it: where the hook's new value is masked in every pattern, such a net
    # keeps its value and would close a loop through the hook
    for hook in hooks if args.apart_behind_hooks else []:
        stack = [hook]
        while stack:
            current = stack.pop()
            for name, pin in base.loads.get(current, []):
                if base.is_leaf(name):
                    continue
                for out_pin, out_net in base.cells[name][1].items():
                    if out_pin in CELL_OUTPUTS and out_net not in apart:
                        apart.add(out_net)
                        stack.append(out_net)

    available = {}
    available_after = {}
    for net in sorted((set(base.driver) | base.inputs) & set(base_value) - apart, key=lambda n: (rank(n), n)):
        target = ("port", net) if net not in base.driver else base.driver[net]
        available_after.setdefault(base_value[net], target)
        if base_value[net] == base_before[net]:
            available.setdefault(base_value[net], target)

    base_points = endpoints(base, macro_outputs)
    patched_points = endpoints(patched, macro_outputs)

    new_registers = sorted(n for n in patched.cells if patched.is_leaf(n) and n not in base.cells)
    lost = sorted(n for n in base.cells if base.is_leaf(n) and not base.cells[n][0].startswith("ICG")
                  and n not in patched.cells and not n.startswith("clkbuf"))
    if lost:
        sys.exit(f"eco_patch: registers of the layout missing from the change: {lost[:5]}")

    changed = []
    for point, net in sorted(patched_points.items()):
        if point[0] in new_registers:
            continue
        if point[0] == "port" and any(re.match(p.replace("*", ".*") + "$", point[1]) for p in args.inserted_ports):
            continue
        if point not in base_points:
            sys.exit(f"eco_patch: endpoint {point} is not in the layout")
        if patched_value[net] != base_value[base_points[point]]:
            changed.append(point)
            if args.debug:
                print("changed point", point, net, base_points[point])
    changed_set = set(changed)
    for point in changed:
        if any(re.match(p.replace(".", r"\.").replace("*", ".*") + "$", point[0]) for p in args.untouched):
            sys.exit(f"eco_patch: {point[0]}/{point[1]} changed, which the change must leave alone")

    # Endpoints behind each layout net
    fanout_memo = {}

    def fanout(net):
        if net in fanout_memo:
            return fanout_memo[net]
        result = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in base.outputs:
                result.add(("port", current))
            for name, pin in base.loads.get(current, []):
                if base.is_leaf(name):
                    result.add((name, pin))
                    continue
                for out_pin, out_net in base.cells[name][1].items():
                    if out_pin in CELL_OUTPUTS:
                        stack.append(out_net)
        fanout_memo[net] = frozenset(result)
        return fanout_memo[net]

    # A patched net from layout nets of equal value and new cells
    cells = {}
    connections = []
    realized = {}
    counter = [0]

    pools = {False: available, True: available_after}

    hook_refs = {}
    strict = [0]

    def realize(net, free=False, depth=0):
        if net in hook_refs:
            return hook_refs[net]
        if (net, free) in realized:
            return realized[(net, free)]
        value = patched_value[net]
        pool = pools[free]
        # A layout net deep in other logic would make the new path slow:
        # it serves only if it lies no deeper than the patched net
        target = pool.get(value)

        # A hook carries its new value only through its own edit: a hook
        # driven anew leaves its old driver on the net of that name
        if target is not None and target[0] != "port":
            layout_net = base.cells[target[0]][1][target[1]]
            if layout_net in hooks:
                blocked = free is True and strict[0] and depth < strict[0] and layout_net != net
                if layout_net in hook_refs and not blocked \
                        and base_value2.get(layout_net) == patched_value2.get(net):
                    realized[(net, free)] = hook_refs[layout_net]
                    return hook_refs[layout_net]
                target = None
        if target is not None and free is True and strict[0] and target[0] != "port" \
                and not base.is_leaf(target[0]) and depth < strict[0]:
            target = None
        if target is not None and target[0] != "port" and not base.is_leaf(target[0]):
            arrival = arrivals.get((target[0], target[1]), 0.0)
            if arrival + args.level_delay * depth > args.required:
                target = None
        if target is not None:
            layout_net = target[1] if target[0] == "port" else base.cells[target[0]][1][target[1]]
            if base_value2.get(layout_net) != patched_value2.get(net):
                target = None
        if target is not None:
            result = ("port", target[1]) if target[0] == "port" else ("pin",) + target
            if args.debug and free is True:
                print("reuse", net, depth, result, level.get(target[1] if target[0] == "port" else base.cells[target[0]][1][target[1]], 0))
        elif value == 0:
            result = ("const", 0)
        elif value == (1 << args.width) - 1:
            result = ("const", 1)
        elif net in patched.driver:
            name, pin = patched.driver[net]
            master, pins = patched.cells[name]
            if name in new_registers:
                result = ("new", name, pin)
            else:
                counter[0] += 1
                cell = f"{args.cell_prefix}{counter[0]}"
                cells[cell] = (master, name)
                result = ("new", cell, pin)
                realized[(net, free)] = result
                for in_pin, in_net in sorted(pins.items()):
                    if in_pin not in CELL_OUTPUTS:
                        step = 0 if BUFFER.match(master) else 1
                        connections.append((cell, in_pin, realize(in_net, free, depth + step)))
                return result
        else:
            sys.exit(f"eco_patch: net {net} has no driver and no match in the layout")
        realized[(net, free)] = result
        return result

    # Small forms of a patched net around the layout net it replaces:
    # the layout net gated by a new register's output or its complement,
    # which is the usual shape of a late change
    mask = (1 << args.width) - 1
    gated = {}
    simple = {}
    inverters = {}

    def new_signal(name, pin, inverted):
        if not inverted:
            return ("new", name, pin)
        if (name, pin) not in inverters:
            counter[0] += 1
            cell = f"{args.cell_prefix}{counter[0]}"
            cells[cell] = ("INVx1_ASAP7_75t_R", name)
            connections.append((cell, "A", ("new", name, pin)))
            inverters[(name, pin)] = ("new", cell, "Y")
        return inverters[(name, pin)]

    signals = []
    for name in new_registers:
        for pin, net in patched.cells[name][1].items():
            if pin in CELL_OUTPUTS:
                value = patched_value[net]
                signals.append((value, name, pin, False))
                signals.append((value ^ mask, name, pin, True))

    regions = {}

    fanout_nets = {}

    def comb_fanout(net):
        if net in fanout_nets:
            return fanout_nets[net]
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in base.loads.get(current, []):
                if base.is_leaf(name):
                    continue
                for out_pin, out_net in base.cells[name][1].items():
                    if out_pin in CELL_OUTPUTS and out_net not in seen:
                        seen.add(out_net)
                        stack.append(out_net)
        fanout_nets[net] = seen
        return seen

    def region_index(value):
        if value not in regions:
            index = {}
            for net in sorted(set(base.driver) & set(base_value) - apart, key=lambda n: (rank(n), n)):
                if base_value[net] == base_before[net]:
                    index.setdefault(base_value[net] & value, []).append(net)
            regions[value] = index
        return regions[value]

    def cheap(patched_net, base_net, old=None, target=None):
        if target is None:
            target = patched_value[patched_net]
        if old is None:
            old = base_value[base_net]
        base_ref = base.driver.get(base_net)
        if base_ref is None:
            return None
        base_ref = ("pin",) + base_ref
        # The layout net, or another one, chosen by a new register
        for value, name, pin, inverted in signals:
            if (target ^ old) & ~value & mask:
                continue
            if target & value == value or target & value == 0:
                continue
            # The other net must not lie behind the net it replaces
            behind = comb_fanout(base_net)
            others = [n for n in region_index(value).get(target & value, []) if n not in behind]
            if not others:
                continue
            other = others[0]
            key = (base_net, "mux", name, pin, inverted, other)
            if key not in gated:
                counter[0] += 1
                cell = f"{args.cell_prefix}{counter[0]}"
                cells[cell] = ("AO22x1_ASAP7_75t_R", name)
                other_ref = ("port", other) if other not in base.driver else ("pin",) + base.driver[other]
                connections.append((cell, "A1", new_signal(name, pin, inverted)))
                connections.append((cell, "A2", other_ref))
                connections.append((cell, "B1", new_signal(name, pin, not inverted)))
                connections.append((cell, "B2", base_ref))
                gated[key] = ("new", cell, "Y")
            return gated[key]
        for value, name, pin, inverted in signals:
            for gate, result in (("AND2x2_ASAP7_75t_R", old & value), ("OR2x2_ASAP7_75t_R", old | value)):
                if result != target:
                    continue
                key = (base_net, gate, name, pin, inverted)
                if key not in gated:
                    counter[0] += 1
                    cell = f"{args.cell_prefix}{counter[0]}"
                    cells[cell] = (gate, name)
                    connections.append((cell, "A", base_ref))
                    connections.append((cell, "B", new_signal(name, pin, inverted)))
                    gated[key] = ("new", cell, "Y")
                return gated[key]
        return None

    # Each changed endpoint's cone is walked in both netlists together.
    # Where a layout net serves changed endpoints alone, its driver can be
    # replaced; where it also serves others, only the one pin is moved.
    replaced = {}
    rewired = []
    visited = set()

    def skip_buffers(net):
        while net in base.driver:
            name, pin = base.driver[net]
            master = base.cells[name][0]
            if not BUFFER.match(master) or base.is_leaf(name):
                break
            net = base.cells[name][1]["A"]
        return net

    def descend(point, patched_net, base_net):
        if patched_value[patched_net] == base_value[base_net]:
            return
        key = (point, patched_net, base_net)
        if key in visited:
            return
        visited.add(key)
        safe = fanout(base_net) <= changed_set
        if safe and base_net in replaced:
            if replaced[base_net] != patched_net and patched_value[replaced[base_net]] != patched_value[patched_net]:
                rewired.append((point, patched_net, base_net))
            return
        core = skip_buffers(base_net)
        patched_driver = patched.driver.get(patched_net)
        base_driver = base.driver.get(core)
        if safe and patched_driver and base_driver and not base.is_leaf(base_driver[0]) \
                and not patched.is_leaf(patched_driver[0]) and fanout(core) <= changed_set:
            p_name, p_pin = patched_driver
            b_name, b_pin = base_driver
            p_pins = patched.cells[p_name][1]
            b_pins = base.cells[b_name][1]
            if function_of(patched.cells[p_name][0]) == function_of(base.cells[b_name][0]) \
                    and p_pin == b_pin and sorted(p_pins) == sorted(b_pins):
                for pin in sorted(p_pins):
                    if pin not in CELL_OUTPUTS:
                        descend((b_name, pin), p_pins[pin], b_pins[pin])
                return
        if safe:
            replaced[base_net] = patched_net
        else:
            rewired.append((point, patched_net, base_net))

    for point in changed:
        descend(point, patched_points[point], base_points[point])

    for name in new_registers:
        master, pins = patched.cells[name]
        cells[name] = (master, name)
    # The nets that the walk mends may also take layout nets behind the
    # hooks, as long as these lie outside the logic that the mended nets
    # feed, so that no loop forms
    forbidden = set()
    for net in replaced:
        forbidden |= comb_fanout(net)
    for point, _, _ in rewired:
        if point[0] != "port" and not base.is_leaf(point[0]):
            for out_pin, out_net in base.cells[point[0]][1].items():
                if out_pin in CELL_OUTPUTS:
                    forbidden |= comb_fanout(out_net)
    pools["edit"] = {}
    for net in sorted((set(base.driver) | base.inputs) & set(base_value), key=lambda n: (rank(n), n)):
        if net not in forbidden:
            target = ("port", net) if net not in base.driver else base.driver[net]
            pools["edit"].setdefault(base_value[net], target)

    def patch(patched_net, base_net):
        if (patched_net, "edit") in realized:
            return realized[(patched_net, "edit")]
        if (patched_net, base_net) not in simple:
            simple[(patched_net, base_net)] = cheap(patched_net, base_net)
        return simple[(patched_net, base_net)] or realize(patched_net, "edit")

    if args.debug:
        families = collections.Counter(re.sub(r"\[\d+\]", "[]", f"{n}/{p}") for n, p in changed)
        for family, count in families.most_common(40):
            print("changed", count, family)
        for net, p in list(sorted(replaced.items()))[:30] + [(b, p) for _, p, b in rewired[:30]]:
            t = patched_value[p]; o = base_value[net]
            fits = [(n, i) for v, n, _, i in signals if (o & v) == t or (o | v) == t]
            print("debug", net, p, bin(t ^ o).count("1"), "t<=o" if t & ~o & mask == 0 else "", "o<=t" if o & ~t & mask == 0 else "", fits[:2],
                  [(n, i, bin((t ^ o) & ~v & mask).count("1")) for v, n, _, i in signals][:6])
    costs = []

    def costed(patched_net, base_net, where):
        before = counter[0]
        result = patch(patched_net, base_net)
        costs.append((counter[0] - before, where, patched_net, base_net))
        return result

    for name in new_registers:
        pass
    # Hooks from the inputs forward. Where a hook's driver has the same
    # form in both netlists, only its inputs that changed are moved, so
    # that a select shared by many hooks is mended once; otherwise the
    # hook is driven anew. Later hooks and their logic may read the hooks
    # mended before them.
    hook_edits = []
    hook_pin_edits = []
    hook_start = counter[0]

    def state():
        return copy.deepcopy((counter[0], cells, connections, realized, gated, inverters,
                              hook_edits, hook_pin_edits, hook_refs, simple))

    def restore(saved):
        saved = copy.deepcopy(saved)
        counter[0] = saved[0]
        for live, kept in zip((cells, connections, realized, gated, inverters, hook_edits,
                               hook_pin_edits, hook_refs, simple), saved[1:]):
            live.clear()
            if isinstance(live, dict):
                live.update(kept)
            else:
                live.extend(kept)

    def mend_inputs(net):
        """The hook's driver keeps its form and takes changed inputs"""
        patched_driver = patched.driver.get(net)
        base_driver = base.driver.get(net)
        if net in hook_source or not patched_driver or not base_driver:
            return False
        p_name, p_pin = patched_driver
        b_name, b_pin = base_driver
        p_master, p_pins = patched.cells[p_name]
        b_master, b_pins = base.cells[b_name]
        if (function_of(p_master) != function_of(b_master) or p_pin != b_pin
                or sorted(p_pins) != sorted(b_pins) or BUFFER.match(b_master)):
            return False
        for pin in sorted(p_pins):
            if pin in CELL_OUTPUTS:
                continue
            p_in, b_in = p_pins[pin], b_pins[pin]
            if patched_value[p_in] == base_value.get(b_in):
                continue
            found = cheap(p_in, b_in, base_value.get(b_in)) or realize(p_in)
            hook_pin_edits.append(((b_name, pin), found))
        hook_refs[net] = ("pin", b_name, b_pin)
        return True

    def drive_anew(net):
        """The hook's loads move to a new driver"""
        found = cheap(None, net, hook_old[net], hooks[net])
        if found is None:
            source, inverted = hook_source.get(net, (net, False))
            found = realize(source)
            if inverted:
                counter[0] += 1
                cell = f"{args.cell_prefix}{counter[0]}"
                cells[cell] = ("INVx1_ASAP7_75t_R", source)
                connections.append((cell, "A", found))
                found = ("new", cell, "Y")
        hook_edits.append((net, found))
        hook_refs[net] = found

    # Each hook is mended the cheaper of the two ways
    for net in sorted(hooks, key=lambda n: (level.get(n, 0), n)):
        start_state = state()
        start_count = counter[0]
        if mend_inputs(net):
            inputs_state = state()
            inputs_cost = counter[0] - start_count
            restore(start_state)
            drive_anew(net)
            if inputs_cost <= counter[0] - start_count:
                restore(inputs_state)
        else:
            drive_anew(net)
    if args.debug:
        print("hooks", counter[0] - hook_start, "pins moved", len(hook_pin_edits))

    # The new registers' logic comes after the hooks, so that a hook that
    # it reads is taken from the hook's new driver
    for name in new_registers:
        before = counter[0]
        strict[0] = args.strict_depth if any(re.match(p.replace("*", ".*") + "$", name) for p in args.strict) else 0
        for pin, net in sorted(patched.cells[name][1].items()):
            if pin not in CELL_OUTPUTS and pin != "CLK":
                connections.append((name, pin, realize(net, True, 1)))
        if args.debug:
            print("register cone", name, counter[0] - before)
    strict[0] = 0
    net_edits = [(net, costed(p, net, "net")) for net, p in sorted(replaced.items())]
    pin_edits = [(point, costed(p, b, point)) for point, p, b in rewired]
    if args.debug:
        for cost in sorted(costs, key=lambda c: -c[0])[:25]:
            print("cost", cost)

    if args.debug:
        print("hook edits", hook_edits, "hook pin edits", hook_pin_edits)
        for cell, pin, target in connections:
            print("connection", cell, cells[cell][0] if cell in cells else "?", pin, target)
    # No loop of gates may form: the edited netlist is walked once
    def net_of(target):
        kind = target[0]
        if kind == "pin":
            return base.cells[target[1]][1][target[2]]
        if kind == "port":
            return target[1]
        if kind == "new":
            return ("new", target[1], target[2])
        return None

    inputs = {}
    for name, (master, pins) in base.cells.items():
        for pin, net in pins.items():
            if pin not in CELL_OUTPUTS:
                inputs[(name, pin)] = net
    moved = {net: net_of(target) for net, target in hook_edits + net_edits}
    for key, net in inputs.items():
        if net in moved:
            inputs[key] = moved[net]
    for (name, pin), target in hook_pin_edits + pin_edits:
        if name != "port":
            inputs[(name, pin)] = net_of(target)
    for cell, pin, target in connections:
        inputs[(cell, pin)] = net_of(target)
    drivers = dict(base.driver)
    for cell in cells:
        master = cells[cell][0]
        for pin in ("Y", "CON", "SN", "QN", "H", "L"):
            drivers[("new", cell, pin)] = (cell, pin)
    fanin = collections.defaultdict(list)
    for (name, pin), net in inputs.items():
        if net is not None and net in drivers:
            fanin[name].append(drivers[net][0])

    def combinational(name):
        if name in cells:
            return cells[name][0].split("_")[0] not in ("DFFHQNx1", "DFFHQNx2", "DFFHQNx3")
        return not base.is_leaf(name)

    state_of = {}
    for start in [n for n in list(cells) + list(base.cells) if combinational(n)]:
        if start in state_of:
            continue
        stack = [(start, iter(fanin.get(start, [])))]
        state_of[start] = 1
        while stack:
            name, children = stack[-1]
            child = next(children, None)
            if child is None:
                state_of[name] = 2
                stack.pop()
                continue
            if not combinational(child):
                continue
            if state_of.get(child) == 1:
                loop = [entry[0] for entry in stack]
                sys.exit(f"eco_patch: the edits close a loop of gates through {child}: "
                         f"{' '.join(loop[loop.index(child):][:12])}")
            if child not in state_of:
                state_of[child] = 1
                stack.append((child, iter(fanin.get(child, []))))

    # The edited netlist is simulated as the edits leave it, in both draws,
    # and every endpoint must then take the patched netlist's value
    mask = (1 << args.width) - 1
    input_pins = collections.defaultdict(list)
    for key in inputs:
        input_pins[key[0]].append(key)

    def cell_pins(name):
        if name in cells:
            return cells[name][0], None
        return base.cells[name][0], base.cells[name][1]

    def edited_values(pv, bv):
        edited = {"1'b0": 0, "1'h0": 0, "1'b1": mask, "1'h1": mask}

        def value_of(net):
            if net is None:
                return None
            stack = [net]
            while stack:
                top = stack[-1]
                if top in edited:
                    stack.pop()
                    continue
                if top not in drivers:
                    edited[top] = bv.get(top) if not isinstance(top, tuple) else None
                    if edited[top] is None and top in pv:
                        edited[top] = pv[top]
                    stack.pop()
                    continue
                name, pin = drivers[top]
                master, pins = cell_pins(name)
                if not combinational(name) or master.startswith("fake"):
                    leaf_net = None
                    if name in patched.cells and pin in patched.cells[name][1]:
                        leaf_net = patched.cells[name][1][pin]
                    edited[top] = pv.get(leaf_net) if leaf_net else bv.get(top)
                    stack.pop()
                    continue
                in_pins = [p for (n, p) in input_pins.get(name, [])]
                pending = [inputs[(name, p)] for p in in_pins if inputs[(name, p)] not in edited]
                if pending:
                    stack.extend(pending)
                    continue
                scope = {p: edited[inputs[(name, p)]] for p in in_pins}
                scope["mask"] = mask
                expression = functions.get((master, pin))
                if expression in ("1", "0"):
                    expression = "mask" if expression == "1" else "0"
                if any(v is None for v in scope.values()) or expression is None:
                    edited[top] = None
                else:
                    edited[top] = eval(expression, {}, scope) & mask
                stack.pop()
            return edited[top]

        return value_of

    wrong = set()
    for pv, bv in ((patched_value, base_value), (patched_value2, base_value2)):
        value_of = edited_values(pv, bv)
        for point, net in sorted(patched_points.items()):
            if point[0] == "port" or point not in inputs:
                continue
            if value_of(inputs[point]) != pv[net]:
                wrong.add(point)
    wrong = sorted(wrong)
    if wrong:
        sys.exit(f"eco_patch: the edits leave {len(wrong)} endpoints unlike the patched netlist, "
                 f"such as {' '.join(f'{n}/{p}' for n, p in wrong[:6])}")

    def reference(target):
        kind = target[0]
        if kind == "const":
            return f"const {target[1]}"
        if kind == "port":
            return f"port {{{target[1]}}}"
        if kind == "pin":
            return f"pin {{{target[1]}}} {target[2]}"
        return f"new {{{target[1]}}} {target[2]}"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the routed base and patched netlists\n")
        for cell, (master, source) in sorted(cells.items()):
            if cell in new_registers:
                clock_net = patched.cells[cell][1]["CLK"]
                clock = patched.driver.get(clock_net, (clock_net,))[0]
                handle.write(f"eco_register {{{cell}}} {master} {{{clock}}}\n")
            else:
                handle.write(f"eco_cell {{{cell}}} {master}\n")
        for net, target in hook_edits + net_edits:
            name, pin = base.driver[net]
            handle.write(f"eco_redrive {{{name}}} {pin} {reference(target)}\n")
        for (name, pin), target in hook_pin_edits + pin_edits:
            if name == "port":
                handle.write(f"eco_port {{{pin}}} {reference(target)}\n")
            else:
                handle.write(f"eco_rewire {{{name}}} {pin} {reference(target)}\n")
        for cell, pin, target in connections:
            handle.write(f"eco_connect {{{cell}}} {pin} {reference(target)}\n")

    with open(args.report, "w") as handle:
        handle.write(f"changed endpoints {len(changed)}\n")
        handle.write(f"new registers {len(new_registers)}: {' '.join(new_registers)}\n")
        handle.write(f"new cells {len(cells)}\n")
        handle.write(f"hook nets driven anew {len(hook_edits)}: {' '.join(sorted(hooks))}\n")
        handle.write(f"nets driven anew {len(net_edits)}\n")
        handle.write(f"pins moved {len(pin_edits)}\n")
        by_function = collections.Counter(function_of(m) for m, _ in cells.values())
        for function, count in by_function.most_common():
            handle.write(f"  {function:12s} {count}\n")
        for net, target in net_edits:
            handle.write(f"redrive {base.driver[net][0]}/{base.driver[net][1]} <- {reference(target)}\n")
        for (name, pin), target in pin_edits[:100]:
            handle.write(f"rewire {name}/{pin} <- {reference(target)}\n")
    with open(args.report) as handle:
        print(handle.read().split("redrive ")[0].split("rewire ")[0], end="")


if __name__ == "__main__":
    main()
