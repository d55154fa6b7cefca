#!/usr/bin/env python3

import argparse
import gzip
import heapq
import itertools
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# liberty functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell \(([^)]+)\) \{", text):
            name = match.group(1).strip('"')
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin \(([^)]+)\) \{", body):
                head = body[pin.end(): pin.end() + 400]
                direction = re.search(r"direction : (\w+);", head)
                function = re.search(r'function : "([^"]*)";', head)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(expression, inputs):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "M", re.sub(r"\b0\b", "Z", python))
    return eval(f"lambda {', '.join(inputs) or '_'}: ({python}) & M", {"M": MASK, "Z": 0})


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.compiled = {}

    def kind(self, cell):
        if cell.startswith(("DFF", "SDF")):
            return "flop"
        if cell.startswith("ICG"):
            return "clock_gate"
        if cell.startswith("fakeram"):
            return "macro"
        if cell.startswith("TIELO"):
            return "zero"
        if cell.startswith("TIEHI"):
            return "one"
        if cell not in self.cells:
            return "physical"
        return "gate"

    def gate(self, cell):
        """(output pin, input pins, function) of a one-output gate."""
        if cell not in self.compiled:
            pins = self.cells[cell]
            outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
            inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
            (output, expression), = outputs
            self.compiled[cell] = (output, inputs, compile_function(expression, inputs))
        return self.compiled[cell]


# netlists

TOKEN = re.compile(r"\\(\S+)\s*(\[\d+\])?|(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)|([A-Za-z_][\w$.]*)\s*(\[\d+\])?|([{},])")


class Netlist:
    def __init__(self, path, library):
        self.instances = {}   # name: (cell, {pin: net})
        self.inputs, self.outputs = [], []
        self.library = library
        with open(path) as file:
            text = re.sub(r"\(\*.*?\*\)", "", file.read())
        ranges = {}
        for kind, msb, lsb, names in re.findall(r"\b(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text):
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
                if msb != "":
                    ranges[name] = bits
                if kind == "input":
                    self.inputs += bits
                elif kind == "output":
                    self.outputs += bits
        self.ranges = ranges
        alias = {}
        for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?);", text):
            alias[self.bits(left)[0]] = self.bits(right)[0]
        for cell, name, body in re.findall(r"\n\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
                bits = self.bits(value)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[name.lstrip("\\")] = (cell, pins)
        self.alias = alias
        self.build()

    def bits(self, value):
        bits = []
        for match in TOKEN.finditer(value.strip()):
            escaped, escaped_index, size, base, digits, plain, plain_index, punct = match.groups()
            if punct:
                continue
            if size:
                number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                bits += [f"const{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
            else:
                name, index = (escaped, escaped_index) if escaped else (plain, plain_index)
                if index:
                    bits.append(name + index)
                elif name in self.ranges:
                    bits += self.ranges[name]
                else:
                    bits.append(name)
        return bits

    def build(self):
        self.driver, self.loads = {}, defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            kind = self.library.kind(cell)
            for pin, net in pins.items():
                if self.is_output(cell, kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            net = self.alias.get(port, port)
            self.loads[net].append(("port", port))

    def is_output(self, cell, kind, pin):
        if kind == "gate":
            return pin == self.library.gate(cell)[0]
        if kind == "flop":
            return pin in ("QN", "Q")
        if kind == "clock_gate":
            return pin == "GCLK"
        if kind == "macro":
            return pin.startswith("rd_out")
        return kind in ("zero", "one")

    def endpoints(self):
        """{endpoint key: net} for register, clock gate and macro inputs and output ports."""
        ends = {}
        for name, (cell, pins) in self.instances.items():
            kind = self.library.kind(cell)
            if kind == "flop":
                ends[(name, "D")] = pins.get("D")
            elif kind == "clock_gate":
                ends[(name, "ENA")] = pins.get("ENA")
            elif kind == "macro":
                for pin, net in pins.items():
                    if not pin.startswith(("rd_out", "clk")):
                        ends[(name, pin)] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                ends[("port", port)] = self.alias.get(port, port)
        return ends

    def simulate(self, sources):
        """Signature of every net, from random values keyed by register, macro pin or port."""
        values = {"const0": 0, "const1": MASK}
        for port in self.inputs:
            values[port] = sources(("port", port))
        order, waiting = [], {}
        for name, (cell, pins) in self.instances.items():
            kind = self.library.kind(cell)
            if kind == "flop":
                values[pins.get("QN") or pins.get("Q")] = sources(("flop", name)) if "QN" in pins else sources(("flop", name)) ^ MASK
            elif kind == "clock_gate":
                values[pins["GCLK"]] = sources(("gclk", name))
            elif kind == "macro":
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        values[net] = sources((name, pin))
            elif kind in ("zero", "one"):
                for net in pins.values():
                    values[net] = 0 if kind == "zero" else MASK
            elif kind == "gate":
                order.append(name)
        self.topological = []
        pending = {name: sum(1 for pin, net in self.instances[name][1].items()
                             if pin != self.library.gate(self.instances[name][0])[0] and net not in values)
                   for name in order}
        ready = [name for name, count in pending.items() if count == 0]
        fanout = defaultdict(list)
        for name in order:
            cell, pins = self.instances[name]
            output = self.library.gate(cell)[0]
            for pin, net in pins.items():
                if pin != output and net not in values:
                    fanout[net].append(name)
        while ready:
            name = ready.pop()
            cell, pins = self.instances[name]
            output, inputs, function = self.library.gate(cell)
            net = pins[output]
            values[net] = function(*[values.get(pins.get(pin), 0) for pin in inputs])
            self.topological.append(name)
            for other in fanout.get(net, []):
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
        for net in list(self.loads):
            values.setdefault(net, 0)
        self.values = values
        return values


def columns(count):
    """Truth-table columns of count variables, and the mask of their rows."""
    rows = 1 << count
    variables = [sum(((row >> i) & 1) << row for row in range(rows)) for i in range(count)]
    return variables, (1 << rows) - 1


def random_sources(seed):
    generator = random.Random(seed)
    cache = {}

    def value(key):
        if key not in cache:
            # a quarter of the patterns lean to 1 and a quarter to 0, so that wide ands and ors toggle
            word = 0
            for part, bias in enumerate((0.5, 0.5, 0.9, 0.1)):
                bits = 0
                for bit in range(WIDTH // 4):
                    bits |= (generator.random() < bias) << bit
                word |= bits << (part * WIDTH // 4)
            cache[key] = word
        return cache[key]

    return value


# patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true", help="compare the endpoints of the two netlists and stop")
    args = parser.parse_args()

    library = Library(args.liberty)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    sources = random_sources(1)
    base_values = base.simulate(sources)
    new_values = new.simulate(sources)

    base_ends, new_ends = base.endpoints(), new.endpoints()
    if args.check:
        # a second seed, so that the patch is not judged on the patterns that built it
        sources = random_sources(2)
        base_values, new_values = base.simulate(sources), new.simulate(sources)
        missing = sorted(key for key in new_ends if key not in base_ends)
        wrong = sorted(key for key in new_ends if key in base_ends and base_values[base_ends[key]] != new_values[new_ends[key]])
        for name, pin in missing + wrong:
            print(f"differs: {name}/{pin}")
        print(f"endpoints {len(new_ends)}, missing {len(missing)}, different {len(wrong)}")
        sys.exit(1 if missing or wrong else 0)
    lines = []
    removed = sorted(key for key in base_ends if key not in new_ends)
    if removed:
        sys.exit(f"base endpoints missing from the new netlist: {removed[:5]}")
    added_flops = sorted(name for (name, pin) in new_ends if (name, pin) not in base_ends and pin == "D")
    if any((name, pin) not in base_ends and pin != "D" for name, pin in new_ends):
        sys.exit("the new netlist has endpoints other than flops that the base lacks")

    # pins that must read a new net, possibly inverted
    requests = {}
    for key, net in new_ends.items():
        if key in base_ends and base_values[base_ends[key]] == new_values[net]:
            continue
        requests[key] = (net, False)
    changed = sorted(requests)
    lines.append(f"endpoints changed: {len(changed)}")
    for key in changed:
        lines.append(f"  {key[0]}/{key[1]}")

    def target_value(target):
        net, inverted = target
        return new_values[net] ^ (MASK if inverted else 0)

    # a base net that equals a new net wherever the endpoints agree is taken to be that net,
    # changed by the ECO: its loads are moved to the new net when that mends endpoints and
    # breaks none. The nets nearest the registers are tried first.
    difference = 0
    for key in changed:
        if key in base_ends:
            difference |= base_values[base_ends[key]] ^ new_values[new_ends[key]]
    keep = MASK ^ difference
    by_key = {}
    for net, value in new_values.items():
        by_key.setdefault(value & keep, {}).setdefault(value, net)
    position = {name: i for i, name in enumerate(base.topological)}
    end_keys = {key for key in base_ends if key in new_ends}
    pin_values = {}
    substituted = {}

    def evaluate(changes):
        values, touched, heap = {}, set(), []
        for inst, pin in changes:
            touched.add((inst, pin))
            if inst in position:
                heapq.heappush(heap, position[inst])
        seen = set()
        while heap:
            index_ = heapq.heappop(heap)
            if index_ in seen:
                continue
            seen.add(index_)
            name = base.topological[index_]
            cell, pins = base.instances[name]
            output, inputs, function = library.gate(cell)
            arguments = []
            for pin in inputs:
                key = (name, pin)
                arguments.append(changes[key] if key in changes else pin_values[key] if key in pin_values
                                 else values.get(pins[pin], base_values.get(pins[pin], 0)))
            out = pins[output]
            result = function(*arguments)
            if result == values.get(out, base_values[out]):
                continue
            values[out] = result
            for load in base.loads.get(out, []):
                if load in changes or load in pin_values:
                    continue
                touched.add(load)
                if load[0] in position:
                    heapq.heappush(heap, position[load[0]])
        return values, touched

    def score(changes, values, touched):
        gained = lost = 0
        for key in touched:
            if key not in end_keys:
                continue
            net = base_ends[key]
            before = pin_values.get(key, base_values[net])
            after = changes[key] if key in changes else pin_values[key] if key in pin_values else values.get(net, base_values[net])
            goal = new_values[new_ends[key]]
            gained += (before != goal) and (after == goal)
            lost += (before == goal) and (after != goal)
        return gained, lost

    region, frontier = set(), [base_ends[key] for key in changed if key in base_ends]
    while frontier:
        net = frontier.pop()
        if net in region or net not in base.driver:
            continue
        region.add(net)
        name = base.driver[net][0]
        cell, pins = base.instances[name]
        if library.kind(cell) == "gate":
            output = library.gate(cell)[0]
            frontier += [n for p, n in pins.items() if p != output]
    candidates = sorted((position[base.driver[net][0]], net) for net in region
                        if base.driver[net][0] in position)
    for _, net in candidates:
        options = by_key.get(base_values[net] & keep, {})
        loads = [load for load in base.loads.get(net, []) if load not in pin_values]
        for value, other in options.items():
            if value == base_values[net] or not loads:
                continue
            trials = [loads] + ([[load] for load in loads] if 1 < len(loads) <= 32 else [])
            for group in trials:
                changes = {load: value for load in group}
                values, touched = evaluate(changes)
                gained, lost = score(changes, values, touched)
                if gained and not lost:
                    base_values.update(values)
                    pin_values.update(changes)
                    substituted.update({load: other for load in group})
                    loads = [load for load in loads if load not in changes]
                if not loads:
                    break
            if not loads:
                break

    requests = {pin: (net, False) for pin, net in substituted.items()}
    for key, net in new_ends.items():
        if key in base_ends:
            now = pin_values.get(key, base_values[base_ends[key]])
            if now == new_values[net] and key not in requests:
                continue
        requests[key] = (net, False)
    lines.append(f"base pins moved to a changed signal: {len(substituted)}")
    def through_buffers(target):
        """The new netlist's logic gate behind buffers and inverters."""
        net, inverted = target
        while net in new.driver:
            name, pin = new.driver[net]
            cell, pins = new.instances[name]
            if library.kind(cell) != "gate":
                break
            output, inputs, function = library.gate(cell)
            if len(inputs) != 1:
                break
            if function(MASK) == MASK:
                net = pins[inputs[0]]
            elif function(MASK) == 0:
                net, inverted = pins[inputs[0]], not inverted
            else:
                break
        return net, inverted

    def cone(net, depth):
        found, frontier = {net}, [net]
        for _ in range(depth):
            frontier = [pins[pin] for n in frontier if n in new.driver
                        for name in [new.driver[n][0]] for cell, pins in [new.instances[name]]
                        if library.kind(cell) == "gate" for pin in library.gate(cell)[1]]
            frontier = [n for n in frontier if n not in found]
            found.update(frontier)
        return found

    # nets are matched by their simulated values alone, which is enough to build the patch
    # because equivalence checking proves the result. A rewired net takes its target's value.
    signature = dict(base_values)
    index = {}
    for net, value in base_values.items():
        if net in base.loads or net in base.driver:
            index.setdefault(value, net)

    def settle(net, value):
        if index.get(signature.get(net)) == net:
            del index[signature[net]]
        signature[net] = value
        index.setdefault(value, net)


    def plan_for(name, target):
        """{pin: target} that makes base gate name compute target, or None."""
        value = target_value(target)
        cell, pins = base.instances[name]
        output, inputs, function = library.gate(cell)
        current = [target_value(requests[(name, pin)]) if (name, pin) in requests else signature[pins[pin]]
                   for pin in inputs]
        if len(inputs) == 1:
            return {inputs[0]: (target[0], target[1] ^ (function(MASK) == 0))}
        # same function with inputs paired, then one input swapped for a net of the new cone
        goal_net, goal_inverted = through_buffers(target)
        if goal_net in new.driver and not goal_inverted:
            other, _ = new.driver[goal_net]
            other_cell, other_pins = new.instances[other]
            if library.kind(other_cell) == "gate":
                _, other_inputs, other_function = library.gate(other_cell)
                if len(other_inputs) == len(inputs):
                    best = None
                    for order_ in itertools.permutations(other_inputs):
                        trial = [new_values[other_pins[pin]] for pin in order_]
                        if function(*trial) != value:
                            continue
                        probe, full = columns(len(inputs))
                        if function(*probe) & full != other_function(*[probe[order_.index(pin)] for pin in other_inputs]) & full:
                            continue
                        same = sum(current[i] == trial[i] for i in range(len(inputs)))
                        if best is None or same > best[0]:
                            best = (same, order_)
                    if best:
                        return {pin: (other_pins[best[1][i]], False) for i, pin in enumerate(inputs)
                                if current[i] != new_values[other_pins[best[1][i]]]}
        candidates = cone(target[0], 6)
        for i, pin in enumerate(inputs):
            for candidate in sorted(candidates):
                for inverted in (False, True):
                    trial = list(current)
                    trial[i] = new_values[candidate] ^ (MASK if inverted else 0)
                    if function(*trial) == value:
                        return {pin: (candidate, inverted)}
        return None

    fixed_gates = set()

    # base nets from the endpoints towards the inputs, so that every load of a net is settled first
    order = []
    for name in reversed(base.topological):
        cell, pins = base.instances[name]
        order.append(pins[library.gate(cell)[0]])
    for net in order:
        loads = base.loads.get(net, [])
        wanted = [requests.get(load) for load in loads]
        if not loads or any(w is None for w in wanted):
            continue
        values = {target_value(w) for w in wanted}
        if len(values) != 1:
            continue
        value = values.pop()
        name, _ = base.driver[net]
        plan = plan_for(name, wanted[0])
        if plan is None:
            continue
        for load in loads:
            del requests[load]
        for pin, target in plan.items():
            requests[(name, pin)] = target
        fixed_gates.add(name)
        settle(net, value)

    # what is left is wired to the new logic, built on base nets wherever their signatures allow
    created = []      # (instance, cell, {pin: net})
    built = {}
    counter = itertools.count()

    def fanout(name):
        """Base nets after a gate, which must not feed it again."""
        found, frontier = set(), [name]
        while frontier and len(found) < 20000:
            inst = frontier.pop()
            cell, pins = base.instances[inst]
            if library.kind(cell) != "gate":
                continue
            out = pins[library.gate(cell)[0]]
            if out in found:
                continue
            found.add(out)
            frontier += [load for load, _ in base.loads.get(out, []) if load in base.instances]
        return frozenset(found)

    def build(target, avoid=frozenset()):
        value = target_value(target)
        if value in index and index[value] not in avoid:
            return index[value]
        if value in built and built[value] not in avoid:
            return built[value]
        net, inverted = through_buffers(target)
        if inverted:
            source = build((net, False), avoid)
            name, out = f"eco_inv_{next(counter)}", f"eco_net_{next(counter)}"
            created.append((name, "INVx1_ASAP7_75t_L", {"A": source, "Y": out}))
        else:
            driver, pin = new.driver.get(net, (None, None))
            if driver is None:
                sys.exit(f"no driver for {net} in the new netlist")
            cell, pins = new.instances[driver]
            kind = library.kind(cell)
            if kind == "flop" and driver in added_flops:
                out = f"eco_net_{next(counter)}"
                built[value] = out
                return out
            if kind != "gate":
                sys.exit(f"{net} comes from {driver} ({cell}), which the base lacks")
            output, inputs, _ = library.gate(cell)
            connections = {p: build((pins[p], False), avoid) for p in inputs}
            name, out = f"eco_{next(counter)}", f"eco_net_{next(counter)}"
            connections[output] = out
            created.append((name, cell, connections))
        built[value] = out
        return out

    # new flops: a scan twin under the register's own name
    flop_outputs = {}
    for name in added_flops:
        cell, pins = new.instances[name]
        qn = pins["QN"]
        flop_outputs[name] = build((qn, False))

    def clone(net, target, depth, avoid):
        """A copy of the base gate that drives net, with the inputs that differ mended the same way."""
        value = target_value(target)
        if value in index and index[value] not in avoid:
            return index[value]
        if value in built and built[value] not in avoid:
            return built[value]
        if depth == 0 or net not in base.driver or base.driver[net][0] not in base.instances:
            return build(target, avoid)
        name, _ = base.driver[net]
        cell, pins = base.instances[name]
        if library.kind(cell) != "gate":
            return build(target, avoid)
        plan = plan_for(name, target)
        if plan is None:
            return build(target, avoid)
        output = library.gate(cell)[0]
        connections = {pin: cheapest(pins[pin], plan[pin], avoid, depth - 1) if pin in plan
                       else build(requests[(name, pin)], avoid) if (name, pin) in requests else pins[pin]
                       for pin in library.gate(cell)[1]}
        out = f"eco_net_{next(counter)}"
        connections[output] = out
        created.append((f"eco_{next(counter)}", cell, connections))
        built[value] = out
        return out

    def cheapest(net, target, avoid, depth=8):
        """The cheaper of a copy of the new logic and a mended copy of the base gates."""
        trials = []
        for way in (lambda: build(target, avoid), lambda: clone(net, target, depth, avoid)):
            mark, memo = len(created), dict(built)
            way()
            trials.append(len(created) - mark)
            del created[mark:]
            built.clear()
            built.update(memo)
        return build(target, avoid) if trials[0] <= trials[1] else clone(net, target, depth, avoid)

    connections = []
    for (name, pin), target in sorted(requests.items()):
        before = len(created)
        current = base.instances[name][1].get(pin) if name in base.instances else None
        avoid = fanout(name) if name in base.instances else frozenset()
        connections.append((name, pin, cheapest(current, target, avoid) if current else build(target)))
        lines.append(f"  {name}/{pin}: {len(created) - before} gates")

    # the patch applied to a copy of the base netlist must give the new netlist's endpoints
    patched = Netlist.__new__(Netlist)
    patched.library, patched.inputs, patched.outputs = library, base.inputs, base.outputs
    patched.alias, patched.ranges = base.alias, base.ranges
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in base.instances.items()}
    for name in added_flops:
        patched.instances[name] = ("SDFHx1_ASAP7_75t_L", {"QN": flop_outputs[name]})
    for name, cell, pins in created:
        patched.instances[name] = (cell, dict(pins))
    for name, pin, target in connections:
        patched.instances[name][1][pin] = target
    patched.build()
    check_values = patched.simulate(random_sources(1))
    wrong = [key for key, net in new_ends.items()
             if check_values.get(patched.instances[key[0]][1].get(key[1]) if key[0] != "port" else key[1]) != new_values[net]]
    lines.append(f"endpoints that the patched base still misses: {len(wrong)}")
    if wrong:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
        sys.exit(f"the patch misses {len(wrong)} endpoints")

    tcl = []
    nets_made = set()

    def net(name):
        if name.startswith("eco_net_") and name not in nets_made:
            nets_made.add(name)
            tcl.append(f"make_net {name}")
        return f"{{{name}}}"

    for name in added_flops:
        net(flop_outputs[name])
    for name, cell, pins in created:
        for pin_net in pins.values():
            net(pin_net)
    for name in added_flops:
        cell = new.instances[name][0]
        twin = re.sub(r"^DFFHQN(x\d+)", r"SDFH\1", cell)
        tcl.append(f"add_flop {twin} {{{name}}} {net(flop_outputs[name])}")
    for name, cell, pins in created:
        tcl.append(f"add_cell {cell} {name} {{" + " ".join(f"{pin} {net(pin_net)}" for pin, pin_net in pins.items()) + "}")
    for name, pin, target in connections:
        if name == "port":
            sys.exit(f"output port {pin} changes, which the patch does not handle")
        tcl.append(f"move_pin {{{name}}} {{{pin}}} {net(target)}")
    with open(args.tcl, "w") as file:
        file.write("\n".join(tcl) + "\n")

    lines.append(f"base gates rewired in place: {len(fixed_gates)}")
    lines.append(f"pins connected to new logic: {len(connections)}")
    lines.append(f"gates added: {len(created)}")
    lines.append(f"flops added: {len(added_flops)}")
    lines += [f"  {name}" for name in added_flops]
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + lines[-4 - len(added_flops):]))


if __name__ == "__main__":
    main()
