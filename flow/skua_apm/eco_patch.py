import argparse
import glob
import gzip
import itertools
import os
import random
import re
import sys
from collections import defaultdict

# ports held in functional mode, as the sign-off equivalence holds them
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
SKIPPED_OUTPUTS = re.compile(r"scan_out\[\d+\]$")
CLOCK_PINS = {"CLK", "clk"}

# random patterns in blocks, each block with its own bias per source (the and or the or of a few
# random words), so that rare conditions such as a full address compare still occur in some of them
BLOCKS = 8
BLOCK_BITS = 1024
WORDS = (1, 1, 2, 2, 3, 3, 5, 5)

# a signature with fewer ones or zeros than this is too rare to tell two functions apart
RARE = 12

# gates for the cofactors of the relaxation, with their inputs in the order tried
COFACTOR_MASTERS = ("INVx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R",
                    "NOR2x1_ASAP7_75t_R", "AND3x1_ASAP7_75t_R", "NAND3x1_ASAP7_75t_R", "OR3x1_ASAP7_75t_R",
                    "NOR3x1_ASAP7_75t_R", "AO21x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R", "OA21x2_ASAP7_75t_R",
                    "OAI21x1_ASAP7_75t_R")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
PIN = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{')
BUS_TYPE = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')
GROUP = re.compile(r'\w+\s*\([^()]*\)\s*\{[^{}]*\}')
ATTRIBUTE = re.compile(r'\b(direction|function|bus_type)\s*:\s*"?([^;"]*)"?\s*;')


def read_liberty(masters, platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_nldm_*.lib*")))
    files += sorted(glob.glob(os.path.join(folder, "fakeram*.lib")))
    wanted = set(masters)
    cells = {}
    for path in files:
        if not wanted - cells.keys():
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        types = {}
        for match in BUS_TYPE.finditer(text):
            body = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            types[match.group(1)] = (int(body["bit_from"]), int(body["bit_to"]))
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = matching_brace(text, match.end() - 1)
            body = text[match.end():end - 1]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            for pin in PIN.finditer(body):
                if pin.start() > 0 and (body[pin.start() - 1].isalnum() or body[pin.start() - 1] == "_"):
                    continue
                pin_end = matching_brace(body, pin.end() - 1)
                inner = body[pin.end():pin_end - 1]
                # attributes of the pin itself, without its timing, power and memory groups
                while True:
                    flat = GROUP.sub("", inner)
                    if flat == inner:
                        break
                    inner = flat
                attributes = dict(ATTRIBUTE.findall(inner))
                direction = attributes.get("direction", "").strip()
                if pin.group(1) == "bus":
                    first, last = types[attributes["bus_type"].strip()]
                    for bit in range(min(first, last), max(first, last) + 1):
                        cell.directions[f"{pin.group(2)}[{bit}]"] = direction
                    continue
                cell.directions[pin.group(2)] = direction
                if "function" in attributes and direction == "output":
                    cell.functions[pin.group(2)] = attributes["function"].strip()
            # outputs without a function (memories) are sources, as register outputs are
            if any(pin not in cell.functions for pin in cell.outputs()):
                cell.sequential = True
            cells[name] = cell
    missing = wanted - cells.keys()
    return cells, missing


def compile_function(expression, inputs):
    # liberty boolean syntax into a python expression over integers used as bit vectors
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    if text.strip() in ("1", "0"):
        constant = text.strip() == "1"
        return (lambda values, mask: mask) if constant else (lambda values, mask: 0), []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    unknown = [name for name in names if name not in inputs]
    if unknown:
        raise ValueError(f"function {expression!r} names {unknown}")
    code = compile(f"({text}) & mask", expression, "eval")
    return (lambda values, mask: eval(code, {}, dict(values, mask=mask))), names


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.loads = defaultdict(list)
        self.driver = {}
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.instances[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), fields[5])
                elif fields[0] == "P":
                    self.pins[fields[1]][fields[2]] = fields[3]
                elif fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])

    def connect(self, cells):
        for instance, pins in self.pins.items():
            cell = cells.get(self.instances[instance][0])
            if cell is None:
                continue
            for pin, net in pins.items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))


class Simulator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell.functions[pin], cell.inputs())
        return self.functions[key]

    def order(self):
        # combinational instances, each after the drivers of its inputs
        netlist = self.netlist
        pending = {}
        users = defaultdict(list)
        ready = []
        for instance, (master, x, y, status) in netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.sequential or not cell.outputs():
                continue
            count = 0
            for pin in cell.inputs():
                net = netlist.pins[instance].get(pin)
                driver = netlist.driver.get(net)
                if driver is None or driver[0] == "":
                    continue
                driver_cell = self.cells.get(netlist.instances[driver[0]][0])
                if driver_cell is None or driver_cell.sequential:
                    continue
                users[driver[0]].append(instance)
                count += 1
            pending[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users[instance]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise ValueError(f"combinational loop through {len(pending) - len(order)} instances")
        return order

    def run(self, sources, mask, overrides=None, order=None, pin_overrides=None):
        # sources: net -> value for ports and sequential outputs; overrides replace a driven net,
        # pin overrides the value that one input pin sees
        netlist = self.netlist
        values = dict(sources)
        pin_overrides = pin_overrides or {}
        for instance in order or self.order():
            master = netlist.instances[instance][0]
            cell = self.cells[master]
            pins = netlist.pins[instance]
            arguments = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs()}
            for pin in cell.inputs():
                if (instance, pin) in pin_overrides:
                    arguments[pin] = pin_overrides[(instance, pin)]
            for pin in cell.outputs():
                net = pins.get(pin)
                if net is None:
                    continue
                evaluate, unused = self.function(master, pin)
                values[net] = evaluate(arguments, mask)
                if overrides and net in overrides:
                    values[net] = overrides[net]
        return values


def random_sources(keys, seed):
    generator = random.Random(seed)
    values = {}
    for key in sorted(keys):
        value = 0
        for block in range(BLOCKS):
            bits = generator.getrandbits(BLOCK_BITS)
            high = generator.getrandbits(1)
            for word in range(WORDS[block] - 1):
                if high:
                    bits |= generator.getrandbits(BLOCK_BITS)
                else:
                    bits &= generator.getrandbits(BLOCK_BITS)
            value |= bits << (block * BLOCK_BITS)
        values[key] = value
    return values


def sources_of(netlist, cells, shared, mask):
    # values of the nets driven by ports and by sequential and macro outputs
    sources = {}
    fresh = []
    for net, (instance, pin) in netlist.driver.items():
        if instance == "":
            if pin in HELD_PORTS:
                sources[net] = mask if HELD_PORTS[pin] else 0
            else:
                sources[net] = shared.get(("port", pin), 0)
            continue
        cell = cells[netlist.instances[instance][0]]
        if not cell.sequential:
            continue
        key = (instance, pin)
        if key in shared:
            sources[net] = shared[key]
        else:
            fresh.append((net, key))
    return sources, fresh


def endpoints(netlist, cells):
    # inputs of sequential cells and macros but their clocks, and output ports
    found = {}
    for instance, pins in netlist.pins.items():
        cell = cells.get(netlist.instances[instance][0])
        if cell is None or not cell.sequential and cell.functions:
            continue
        for pin, net in pins.items():
            if cell.directions.get(pin) == "input" and pin not in CLOCK_PINS:
                found[(instance, pin)] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not SKIPPED_OUTPUTS.match(port):
            found[("port", port)] = net
    return found


def informative(value, mask):
    ones = bin(value).count("1")
    total = bin(mask).count("1")
    return RARE <= ones <= total - RARE


class Patch:
    def __init__(self, base, eco, cells, mask, base_values, eco_off, eco_on, added):
        self.base = base
        self.eco = eco
        self.cells = cells
        self.mask = mask
        self.base_values = base_values
        self.eco_off = eco_off
        self.eco_on = eco_on
        self.added = set(added)
        self.gates = []
        self.registers = []
        self.nets = []
        self.connections = []
        self.substitutions = {}
        self.splits = {}
        self.sources = {}
        self.rewired = []
        self.removed = []
        self.copied = {}
        self.anchors = {}
        self.register_outputs = {}
        self.clock_nets = set()
        for instance, pins in base.pins.items():
            for pin, net in pins.items():
                if pin in CLOCK_PINS:
                    self.clock_nets.add(net)

    def combinational(self, netlist, instance):
        cell = self.cells.get(netlist.instances[instance][0])
        return cell is not None and not cell.sequential

    def fan_in(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "" or not self.combinational(self.base, driver[0]):
                continue
            cell = self.cells[self.base.instances[driver[0]][0]]
            for pin in cell.inputs():
                if pin in self.base.pins[driver[0]]:
                    stack.append(self.base.pins[driver[0]][pin])
        return seen

    def fan_out(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.base.loads.get(net, []):
                if instance == "" or not self.combinational(self.base, instance):
                    continue
                cell = self.cells[self.base.instances[instance][0]]
                for output in cell.outputs():
                    if output in self.base.pins[instance]:
                        stack.append(self.base.pins[instance][output])
        return seen

    def modules(self, order):
        # modules of the new registers in the structural fan-in of every net of the patched synthesis
        names = sorted({name.rsplit(".", 1)[0] for name in self.added})
        found = defaultdict(int)
        for name in self.added:
            for pin, net in self.eco.pins[name].items():
                if self.cells[self.eco.instances[name][0]].directions.get(pin) == "output":
                    found[net] |= 1 << names.index(name.rsplit(".", 1)[0])
        for instance in order:
            cell = self.cells[self.eco.instances[instance][0]]
            pins = self.eco.pins[instance]
            mask = 0
            for pin in cell.inputs():
                mask |= found.get(pins.get(pin), 0)
            for pin in cell.outputs():
                if pin in pins:
                    found[pins[pin]] = mask
        return found

    def substitute(self, changed_nets, eco_order, simulator, sources, order):
        # base nets that equal a net of the patched synthesis while the rule is off, where that net
        # depends on the new registers of one module, take that net's function. in topological
        # order, a net is driven anew only where its own gate, fed by the nets already patched,
        # does not give it. a function that joins the counters of several modules would draw the
        # patch together across the block, so such endpoints are left to copies of their cones.
        modules = self.modules(eco_order)
        counterparts = defaultdict(list)
        for net, value in self.eco_off.items():
            if self.eco_on.get(net) != value and informative(value, self.mask) and bin(modules[net]).count("1") == 1:
                counterparts[value].append(net)
        known = {(self.eco_off.get(net), value) for net, value in self.eco_on.items()}
        cone = self.fan_in(changed_nets)
        values = dict(sources)
        changed = 0
        for instance in order:
            master = self.base.instances[instance][0]
            cell = self.cells[master]
            pins = self.base.pins[instance]
            arguments = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs()}
            for pin in cell.outputs():
                net = pins.get(pin)
                if net is None:
                    continue
                evaluate, unused = simulator.function(master, pin)
                value = evaluate(arguments, self.mask)
                found = counterparts.get(self.base_values.get(net)) if net in cone and net not in self.clock_nets else None
                if found:
                    functions = defaultdict(list)
                    for counterpart in found:
                        functions[self.eco_on[counterpart]].append(counterpart)
                    if value not in functions:
                        choice = max(functions, key=lambda function: self.consistent_loads(net, function, values, simulator, known))
                        self.substitutions[net] = sorted(functions[choice])
                        value = choice
                        print(f"eco_patch: {net} driven anew, {len(self.base.loads.get(net, []))} loads, "
                              f"{len(functions)} candidate functions")
                    changed += 1
                values[net] = value
        print(f"eco_patch: {changed} base nets take a new function, {len(self.substitutions)} of them are driven anew")

    def rectify_registers(self, changed_nets, simulator, sources, order, wrong_count):
        # a register's output that takes the function of a net of the patched synthesis, ahead of
        # every load, needs only that net's cone: the receive unit's bank request read through the
        # new grant is the whole rule. registers are tried one at a time, each kept while it lowers
        # the count of wrong endpoints, and the result is kept only where none is left.
        cone = self.fan_in(changed_nets)
        counterparts = defaultdict(list)
        for net, value in self.eco_off.items():
            if self.eco_on.get(net) != value and informative(value, self.mask):
                counterparts[value].append(net)
        candidates = []
        for net in sorted(cone):
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "" or self.combinational(self.base, driver[0]):
                continue
            if net in self.clock_nets or net not in sources:
                continue
            functions = defaultdict(list)
            for counterpart in counterparts.get(self.base_values.get(net), []):
                functions[self.eco_on[counterpart]].append(counterpart)
            for function, nets in sorted(functions.items(), key=lambda item: sorted(item[1])):
                candidates.append((net, function, sorted(nets)))
        print(f"eco_patch: {len(candidates)} register outputs with a changed counterpart in the patched synthesis")
        chosen = {}
        best = wrong_count(simulator.run(sources, self.mask, order=order))
        while best and candidates:
            trials = []
            for net, function, nets in candidates:
                if net in chosen:
                    continue
                trial = dict(sources)
                for other, (other_function, unused) in chosen.items():
                    trial[other] = other_function
                trial[net] = function
                trials.append((wrong_count(simulator.run(trial, self.mask, order=order)), net, function, nets))
            if not trials:
                break
            count, net, function, nets = min(trials, key=lambda item: (item[0], item[1]))
            if count >= best:
                break
            chosen[net] = (function, nets)
            best = count
            print(f"eco_patch: register output {net} takes the function of {nets[0]}, {count} endpoints still differ")
        if best or not chosen:
            print("eco_patch: register outputs alone do not give the patched function")
            return False
        self.substitutions = {net: nets for net, (function, nets) in chosen.items()}
        return True

    def consistent_loads(self, net, function, values, simulator, known):
        # loads whose outputs, with the net at the function, equal some net of the patched synthesis
        count = 0
        for instance, pin in self.base.loads.get(net, []):
            if instance == "" or not self.combinational(self.base, instance):
                continue
            master = self.base.instances[instance][0]
            cell = self.cells[master]
            pins = self.base.pins[instance]
            arguments = {}
            for name in cell.inputs():
                other = pins.get(name)
                arguments[name] = function if other == net else values.get(other, self.base_values.get(other, 0))
            for output in cell.outputs():
                if output in pins:
                    evaluate, unused = simulator.function(master, output)
                    if (self.base_values.get(pins[output]), evaluate(arguments, self.mask)) in known:
                        count += 1
        return count

    def overrides(self):
        nets = {net: self.eco_on[counterparts[0]] for net, counterparts in self.substitutions.items()}
        pins = {}
        for net, (counterparts, loads) in self.splits.items():
            for load in loads:
                pins[load] = self.eco_on[counterparts[0]]
        return nets, pins

    def split(self, mismatched, simulator, sources, order):
        # endpoints that the substitutions leave wrong: a base net in their fan-in that equals a
        # changed net of the patched synthesis while the rule is off gives those of its loads that
        # lead only to such endpoints to a new net with the new function. loads that feed the
        # substituted nets keep the old one, which the substitutions read.
        counterparts = defaultdict(list)
        for net, value in self.eco_off.items():
            if self.eco_on.get(net) != value and informative(value, self.mask):
                counterparts[value].append(net)
        known = {(self.eco_off.get(net), value) for net, value in self.eco_on.items()}
        endpoint_pins = {pin for pin, net in mismatched}
        cone = self.fan_in([net for pin, net in mismatched])
        kept = self.fan_in(list(self.substitutions))
        nets, pins = self.overrides()
        values = dict(sources)
        for instance in order:
            master = self.base.instances[instance][0]
            cell = self.cells[master]
            instance_pins = self.base.pins[instance]
            arguments = {pin: pins.get((instance, pin), values.get(instance_pins.get(pin), 0)) for pin in cell.inputs()}
            for pin in cell.outputs():
                net = instance_pins.get(pin)
                if net is None:
                    continue
                evaluate, unused = simulator.function(master, pin)
                value = nets.get(net, evaluate(arguments, self.mask))
                values[net] = value
                found = counterparts.get(self.base_values.get(net))
                if not found or net not in cone or net in self.clock_nets or net in nets:
                    continue
                functions = defaultdict(list)
                for counterpart in found:
                    functions[self.eco_on[counterpart]].append(counterpart)
                if value in functions:
                    continue
                loads = []
                for load in self.base.loads.get(net, []):
                    if load in endpoint_pins:
                        loads.append(load)
                        continue
                    if load[0] == "" or not self.combinational(self.base, load[0]):
                        continue
                    outputs = [self.base.pins[load[0]][name] for name in self.cells[self.base.instances[load[0]][0]].outputs()
                               if name in self.base.pins[load[0]]]
                    if any(output in cone for output in outputs) and not any(output in kept for output in outputs):
                        loads.append(load)
                if not loads:
                    continue
                choice = max(functions, key=lambda function: self.consistent_loads(net, function, values, simulator, known))
                self.splits[net] = (sorted(functions[choice]), loads)
                for load in loads:
                    pins[load] = choice
                print(f"eco_patch: {net} gives {len(loads)} of {len(self.base.loads.get(net, []))} loads a new net")
        print(f"eco_patch: {len(self.splits)} nets split")

    def simulate(self, simulator, sources, order):
        nets, pins = self.overrides()
        sources = dict(sources, **{net: value for net, value in nets.items() if net in sources})
        self.values = simulator.run(sources, self.mask, overrides=nets, order=order, pin_overrides=pins)
        self.tainted = self.fan_out(list(self.substitutions))
        moved = []
        for net, (counterparts, loads) in self.splits.items():
            for instance, pin in loads:
                # a register among the loads ends the loop, so its outputs stay leaves: in R22's
                # database the new next state of the receive unit's read_valid reads that register
                if instance in self.base.instances and self.combinational(self.base, instance):
                    cell = self.cells[self.base.instances[instance][0]]
                    moved += [self.base.pins[instance][name] for name in cell.outputs() if name in self.base.pins[instance]]
        self.exclusions = {"substitution": self.tainted, "split": self.fan_out(moved), "endpoint": set()}
        # leaves by value: the patched base nets, and the former drivers of the substituted nets
        self.leaves = defaultdict(list)
        for net, value in self.values.items():
            if net in self.clock_nets or not informative(value, self.mask):
                continue
            self.leaves[value].append(net)
        for index, net in enumerate(sorted(self.substitutions)):
            source = f"eco_source_{index}"
            self.sources[net] = source
            self.leaves[self.base_values[net]].append(source)

    def location(self, net):
        if net in self.sources.values():
            net = [key for key, value in self.sources.items() if value == net][0]
        driver = self.base.driver.get(net)
        if driver is None or driver[0] == "":
            return None
        entry = self.base.instances[driver[0]]
        return entry[1], entry[2]

    def leaf(self, value, anchor, context):
        best = None
        excluded = self.exclusions[context]
        for net in self.leaves.get(value, []):
            if net in excluded:
                continue
            place = self.location(net)
            distance = 0 if place is None or anchor is None else abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return None if best is None else best[1]

    def new_net(self):
        self.net_count = getattr(self, "net_count", 0) + 1
        name = f"eco_net_{self.net_count}"
        self.nets.append(name)
        return name

    def copy(self, net, anchor, context):
        # a net of the patched synthesis in the base: an equal base net, or a copy of its driver.
        # each context has its own leaves, since a cone must not read what its own output feeds
        key = (net, context)
        if key in self.copied:
            return self.copied[key]
        if context == "endpoint":
            for other in ("substitution", "split"):
                if (net, other) in self.copied:
                    return self.copied[(net, other)]
        driver = self.eco.driver.get(net)
        if driver is not None and driver[0] in self.added:
            name = self.register(driver[0], anchor)
            result = self.register_outputs[(name, driver[1])]
            self.copied[key] = result
            return result
        value = self.eco_on.get(net, 0)
        found = self.leaf(value, anchor, context)
        if found is not None:
            self.copied[key] = found
            return found
        inverse = self.leaf(self.mask ^ value, anchor, context)
        if driver is None or driver[0] == "" or not self.combinational(self.eco, driver[0]):
            if inverse is None:
                raise ValueError(f"no base net for {net}, driven by {driver}")
        if inverse is not None and (driver is None or self.cost(net, context, set()) > 1):
            # the base has the inverse: one inverter in place of the copied cone
            name = f"eco_gate_{len(self.gates)}"
            self.gates.append((name, "INVx1_ASAP7_75t_L", anchor))
            output = self.new_net()
            self.copied[key] = output
            self.connections.append((name, "A", inverse))
            self.connections.append((name, "Y", output))
            return output
        instance = driver[0]
        master = self.eco.instances[instance][0]
        cell = self.cells[master]
        name = f"eco_gate_{len(self.gates)}"
        self.gates.append((name, master, anchor))
        output = self.new_net()
        self.copied[key] = output
        for pin in cell.outputs():
            if self.eco.pins[instance].get(pin) == net:
                self.connections.append((name, pin, output))
        for pin in cell.inputs():
            if pin in self.eco.pins[instance]:
                self.connections.append((name, pin, self.copy(self.eco.pins[instance][pin], anchor, context)))
        return output

    def cost(self, net, context, seen):
        # gates that a copy of the net needs, with shared nets counted once
        if net in seen or (net, context) in self.copied:
            return 0
        seen.add(net)
        driver = self.eco.driver.get(net)
        if driver is not None and driver[0] in self.added:
            return 0
        value = self.eco_on.get(net, 0)
        if self.leaf(value, None, context) is not None:
            return 0
        if self.leaf(self.mask ^ value, None, context) is not None:
            return 1
        if driver is None or driver[0] == "" or not self.combinational(self.eco, driver[0]):
            return 10 ** 6
        cell = self.cells[self.eco.instances[driver[0]][0]]
        pins = self.eco.pins[driver[0]]
        return 1 + sum(self.cost(pins[pin], context, seen) for pin in cell.inputs() if pin in pins)

    def register(self, instance, anchor):
        if instance not in self.anchors:
            self.anchors[instance] = anchor
            self.registers.append((instance, self.eco.instances[instance][0]))
            cell = self.cells[self.eco.instances[instance][0]]
            for pin in cell.outputs():
                if pin in self.eco.pins[instance]:
                    output = self.new_net()
                    self.register_outputs[(instance, pin)] = output
                    self.connections.append((instance, pin, output))
        return instance

    def build_substitutions(self):
        for net in sorted(self.substitutions):
            anchor = self.location(net)
            counterparts = self.substitutions[net]
            # the counterpart that needs the fewest new gates
            best = min(counterparts, key=lambda counterpart: self.cost(counterpart, "substitution", set()))
            before = len(self.gates)
            output = self.copy(best, anchor, "substitution")
            print(f"eco_patch: {net} takes the function of {best}, {len(self.gates) - before} new gates")
            if output not in self.nets:
                # the new function exists as a net already: drive the substituted net by a buffer
                name = f"eco_gate_{len(self.gates)}"
                self.gates.append((name, "BUFx2_ASAP7_75t_L", anchor))
                self.connections.append((name, "A", output))
                self.connections.append((name, "Y", net))
            else:
                self.replace_net(output, net)

    def keep_scan_inputs(self):
        # a scan input behind a substituted register output, directly or through buffers and
        # inverters, reads the register itself again, so that the chain still shifts its own bits
        for net, source in sorted(self.sources.items()):
            pending = [(net, 0)]
            seen = set()
            while pending:
                current, parity = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in self.base.loads.get(current, []):
                    if instance == "":
                        continue
                    cell = self.cells[self.base.instances[instance][0]]
                    if cell.sequential and pin == "SI":
                        if parity:
                            raise ValueError(f"scan input {instance}/SI reads {net} inverted")
                        self.rewired.append((instance, pin, source))
                        print(f"eco_patch: {instance}/SI reads {source}, the former driver of {net}")
                    elif not cell.sequential and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
                        output = self.base.pins[instance].get(cell.outputs()[0])
                        if output is not None:
                            inverting = self.truth_table(cell.name, cell.outputs()[0], cell.inputs()) == 1
                            pending.append((output, parity ^ inverting))

    def build_splits(self):
        for net in sorted(self.splits):
            counterparts, loads = self.splits[net]
            anchor = self.location(net)
            before = len(self.gates)
            output = self.copy(counterparts[0], anchor, "split")
            print(f"eco_patch: {len(loads)} loads of {net} take the function of {counterparts[0]}, "
                  f"{len(self.gates) - before} new gates")
            for instance, pin in loads:
                self.rewired.append((instance, pin, output))

    def replace_net(self, old, new):
        # the copied gate that drives old drives the substituted net instead
        self.connections = [(instance, pin, new if net == old else net) for instance, pin, net in self.connections]
        self.copied = {key: (new if value == old else value) for key, value in self.copied.items()}
        self.nets.remove(old)

    def rewire(self, key, eco_net):
        instance, pin = key
        if instance == "port":
            raise ValueError(f"output port {pin} changes; the patch does not drive ports")
        anchor = self.base.instances[instance][1:3]
        output = self.copy(eco_net, anchor, "endpoint")
        self.rewired.append((instance, pin, output))

    def register_input(self, instance, pin, eco_net):
        if instance not in self.anchors:
            # a register that feeds only its own counter sits with the others of its module
            module = instance.rsplit(".", 1)[0]
            siblings = [name for name in self.anchors if name.rsplit(".", 1)[0] == module]
            if not siblings:
                raise ValueError(f"new register {instance} feeds nothing that changed")
            self.register(instance, self.anchors[siblings[0]])
        anchor = self.anchors[instance]
        before = len(self.gates)
        output = self.copy(eco_net, anchor, "endpoint")
        self.connections.append((instance, pin, output))
        print(f"eco_patch: {instance}/{pin}, {len(self.gates) - before} new gates")

    def sweep(self):
        # base gates left without loads by the rewired endpoints, back towards their sources
        loads = defaultdict(int)
        for net, pins in self.base.loads.items():
            loads[net] = len(pins)
        for instance, pin, net in self.connections + self.rewired:
            loads[net] += 1
        for instance, pin, net in self.rewired:
            loads[self.base.pins[instance][pin]] -= 1
        stack = [self.base.pins[instance][pin] for instance, pin, net in self.rewired]
        removed = set()
        while stack:
            net = stack.pop()
            if loads[net] > 0 or net in self.substitutions:
                continue
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "" or driver[0] in removed:
                continue
            if not self.combinational(self.base, driver[0]):
                continue
            instance = driver[0]
            cell = self.cells[self.base.instances[instance][0]]
            if any(loads[self.base.pins[instance][pin]] > 0 for pin in cell.outputs() if pin in self.base.pins[instance]):
                continue
            removed.add(instance)
            for pin in cell.inputs():
                if pin in self.base.pins[instance]:
                    loads[self.base.pins[instance][pin]] -= 1
                    stack.append(self.base.pins[instance][pin])
        self.removed = sorted(removed)

    def truth_table(self, master, output, pins, fixed=None):
        # the function of one output over the given input pins, the others at their fixed values
        fixed = fixed or {}
        width = 1 << len(pins)
        mask = (1 << width) - 1
        arguments = {pin: (mask if value else 0) for pin, value in fixed.items()}
        for index, pin in enumerate(pins):
            arguments[pin] = sum(1 << row for row in range(width) if row >> index & 1)
        evaluate, unused = Simulator(None, self.cells).function(master, output)
        return evaluate(arguments, mask)

    def implementations(self, table, nets):
        # a net or one gate with the function table over nets
        count = len(nets)
        for index, net in enumerate(nets):
            if table == sum(1 << row for row in range(1 << count) if row >> index & 1):
                yield None, {"": net}
        for master in COFACTOR_MASTERS:
            cell = self.cells.get(master)
            if cell is None or len(cell.inputs()) != count:
                continue
            output = cell.outputs()[0]
            for order in itertools.permutations(range(count)):
                pins = [cell.inputs()[index] for index in order]
                if self.truth_table(master, output, pins) == table:
                    yield master, {pin: nets[index] for index, pin in enumerate(pins)}
                    break

    def relax(self, checker):
        # a load of a substituted net that sees the new function only while one input of the net's
        # new gate holds a constant takes that gate's cofactor instead: a lane's grant is asked for
        # only while the walker requests, so it needs the walker's turn but not its request, which
        # arrives late from the lanes. past buffers and inverters the loads of their outputs are
        # tried in turn, and past one other gate its loads, each from a copy of that gate on the
        # cofactor. the checker simulates each change against the patched synthesis, and the
        # sign-off equivalence proves the result.
        drivers = {}
        gate_inputs = defaultdict(dict)
        masters = {name: master for name, master, anchor in self.gates}
        anchors = {name: anchor for name, master, anchor in self.gates}
        for instance, pin, net in self.connections:
            if instance not in masters:
                continue
            if self.cells[masters[instance]].directions.get(pin) == "output":
                drivers[net] = (instance, pin)
            else:
                gate_inputs[instance][pin] = net
        moved = {(instance, pin) for instance, pin, net in self.rewired}
        built = {}
        accepted = 0
        rejected = 0
        for net in sorted(self.substitutions):
            if net not in drivers:
                continue
            gate, output = drivers[net]
            master = masters[gate]
            inputs = gate_inputs[gate]
            candidates = {0: [], 1: []}
            for pin in sorted(inputs):
                others = sorted(other for other in inputs if other != pin)
                for constant in (0, 1):
                    table = self.truth_table(master, output, others, {pin: constant})
                    for parity in (0, 1):
                        wanted = table ^ ((1 << (1 << len(others))) - 1) if parity else table
                        for choice in self.implementations(wanted, [inputs[other] for other in others]):
                            candidates[parity].append(choice)
                            break
            # a pending load: the load pin, the parity of the buffers and inverters before it, their
            # count, and the gate to copy on the way (its instance and the pin that sees the net)
            pending = [(load, 0, 0, None) for load in self.base.loads.get(net, []) if load[0] != "" and load not in moved]
            while pending:
                load, parity, depth, copied = pending.pop(0)
                if load in moved:
                    continue
                done = False
                for cofactor_master, pins in candidates[parity]:
                    chain = []
                    if cofactor_master is None:
                        source = pins[""]
                    else:
                        key = (cofactor_master, tuple(sorted(pins.items())))
                        source = built.get(key)
                        if source is None:
                            chain.append((cofactor_master, pins))
                            source = "@0"
                    trial_net = source
                    if copied is not None:
                        instance, seen = copied
                        copy_pins = {name: net_name for name, net_name in self.base.pins[instance].items()
                                     if self.cells[self.base.instances[instance][0]].directions.get(name) == "input"}
                        copy_pins[seen] = source
                        chain.append((self.base.instances[instance][0], copy_pins))
                    if not checker.agrees(load, trial_net, chain):
                        rejected += 1
                        continue
                    outputs = []
                    for chain_master, chain_pins in chain:
                        name = f"eco_gate_{len(self.gates)}"
                        output_net = self.new_net()
                        self.gates.append((name, chain_master, anchors[gate]))
                        self.connections.append((name, self.cells[chain_master].outputs()[0], output_net))
                        for pin, source_net in chain_pins.items():
                            self.connections.append((name, pin, outputs[int(source_net[1:])] if source_net.startswith("@")
                                                     else source_net))
                        outputs.append(output_net)
                        if chain_master == cofactor_master and source == "@0" and len(outputs) == 1:
                            built[(cofactor_master, tuple(sorted(pins.items())))] = output_net
                    trial_net = outputs[-1] if outputs else trial_net
                    self.rewired.append((load[0], load[1], trial_net))
                    moved.add(load)
                    checker.accept(self)
                    accepted += 1
                    done = True
                    print(f"eco_patch: {load[0]}/{load[1]} leaves {net} for {trial_net}, {len(chain)} new gates")
                    break
                if done or not self.combinational(self.base, load[0]):
                    continue
                cell = self.cells[self.base.instances[load[0]][0]]
                if len(cell.outputs()) != 1 or cell.outputs()[0] not in self.base.pins[load[0]]:
                    continue
                after = self.base.pins[load[0]][cell.outputs()[0]]
                loads = [other for other in self.base.loads.get(after, []) if other[0] != "" and other not in moved]
                if len(cell.inputs()) == 1 and copied is None and depth < 2:
                    inverting = self.truth_table(cell.name, cell.outputs()[0], cell.inputs()) == 1
                    pending += [(other, parity ^ inverting, depth + 1, None) for other in loads]
                elif copied is None and len(loads) <= 8:
                    pending += [(other, parity, depth, (load[0], load[1])) for other in loads]
        print(f"eco_patch: {accepted} load pins take a cofactor of their net's new function, "
              f"{rejected} trials failed the simulation")

    def summary(self):
        masters = defaultdict(int)
        for name, master, anchor in self.gates:
            masters[master] += 1
        print(f"eco_patch: {len(self.registers)} registers, {len(self.gates)} gates, {len(self.substitutions)} nets "
              f"driven anew, {len(self.splits)} split, {len(self.rewired)} load pins rewired, {len(self.removed)} "
              f"gates removed")
        print("eco_patch: gates " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    def patched_netlist(self):
        patched = Netlist.__new__(Netlist)
        patched.instances = {name: entry for name, entry in self.base.instances.items() if name not in self.removed}
        patched.pins = defaultdict(dict)
        for instance, pins in self.base.pins.items():
            if instance not in self.removed:
                patched.pins[instance] = dict(pins)
        patched.ports = dict(self.base.ports)
        for net, source in self.sources.items():
            driver = self.base.driver[net]
            patched.pins[driver[0]][driver[1]] = source
        for name, master in self.registers:
            patched.instances[name] = (master, 0, 0, "NONE")
        for name, master, anchor in self.gates:
            patched.instances[name] = (master, 0, 0, "NONE")
        for instance, pin, net in self.connections + self.rewired:
            patched.pins[instance][pin] = net
        patched.loads = defaultdict(list)
        patched.driver = {}
        patched.connect(self.cells)
        return patched

    def write(self, path):
        # every name braced, so that Tcl keeps the backslashes of escaped names
        def braced(items):
            return " ".join("{" + " ".join("{" + str(item) + "}" for item in entry) + "}" for entry in items)
        with open(path, "w") as stream:
            registers = [(name, master) + tuple(self.anchors[name] or (0, 0)) for name, master in self.registers]
            stream.write(f"set eco_registers {{{braced(registers)}}}\n")
            gates = [(name, master, anchor[0] if anchor else 0, anchor[1] if anchor else 0)
                     for name, master, anchor in self.gates]
            stream.write(f"set eco_gates {{{braced(gates)}}}\n")
            stream.write(f"set eco_nets {{{braced([[net] for net in self.nets])}}}\n")
            stream.write(f"set eco_substitutions {{{braced(sorted(self.sources.items()))}}}\n")
            stream.write(f"set eco_connections {{{braced(self.connections)}}}\n")
            stream.write(f"set eco_rewired {{{braced(self.rewired)}}}\n")
            stream.write(f"set eco_removed {{{braced([[name] for name in self.removed])}}}\n")


class Checker:
    # the patched base against the patched synthesis on patterns of its own seeds. a trial changes
    # one load pin, and only the fan-out of that pin is simulated again.
    def __init__(self, eco, eco_simulator, eco_order, cells, keys, added, mask, seeds):
        self.cells = cells
        self.mask = mask
        self.eco_ends = endpoints(eco, cells)
        self.patterns = []
        for seed in seeds:
            shared = random_sources(keys | {(name, pin) for name in added for pin in eco.pins[name]}, seed)
            eco_sources, unused = sources_of(eco, cells, shared, mask)
            self.patterns.append((shared, eco_simulator.run(eco_sources, mask, order=eco_order)))

    def accept(self, patch):
        self.patched = patch.patched_netlist()
        self.simulator = Simulator(self.patched, self.cells)
        order = self.simulator.order()
        self.position = {instance: index for index, instance in enumerate(order)}
        self.ends = endpoints(self.patched, self.cells)
        self.keys_of = defaultdict(list)
        for key, net in self.ends.items():
            if key in self.eco_ends:
                self.keys_of[net].append(key)
        self.values = []
        for shared, eco_values in self.patterns:
            sources, unused = sources_of(self.patched, self.cells, shared, self.mask)
            self.values.append(self.simulator.run(sources, self.mask, order=order))

    def combinational(self, instance):
        cell = self.cells.get(self.patched.instances[instance][0])
        return cell is not None and not cell.sequential and cell.outputs()

    def agrees(self, load, trial_net, trial_gates):
        instance, pin = load
        cone = set()
        stack = [instance] if self.combinational(instance) else []
        while stack:
            current = stack.pop()
            if current in cone:
                continue
            cone.add(current)
            cell = self.cells[self.patched.instances[current][0]]
            for output in cell.outputs():
                net = self.patched.pins[current].get(output)
                for user, unused in self.patched.loads.get(net, []):
                    if user != "" and self.combinational(user):
                        stack.append(user)
        order = sorted(cone, key=self.position.get)
        for (shared, eco_values), values in zip(self.patterns, self.values):
            value = values.get(trial_net, 0)
            outputs = []
            for master, pins in trial_gates:
                evaluate, unused = self.simulator.function(master, self.cells[master].outputs()[0])
                arguments = {gate_pin: outputs[int(net[1:])] if net.startswith("@") else values.get(net, 0)
                             for gate_pin, net in pins.items()}
                value = evaluate(arguments, self.mask)
                outputs.append(value)
            if load in self.eco_ends and value != eco_values.get(self.eco_ends[load], 0):
                return False
            if not order:
                continue
            changed = self.simulator.run(values, self.mask, order=order, pin_overrides={load: value})
            for current in order:
                cell = self.cells[self.patched.instances[current][0]]
                for output in cell.outputs():
                    net = self.patched.pins[current].get(output)
                    for key in self.keys_of.get(net, []):
                        if changed.get(net, 0) != eco_values.get(self.eco_ends[key], 0):
                            return False
        return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="connectivity of the routed database")
    parser.add_argument("eco", help="connectivity of the synthesized patched RTL")
    parser.add_argument("platform")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--new-registers", default="*lost_count*")
    arguments = parser.parse_args()

    base = Netlist(arguments.base)
    eco = Netlist(arguments.eco)
    masters = {entry[0] for entry in base.instances.values()} | {entry[0] for entry in eco.instances.values()}
    masters |= set(COFACTOR_MASTERS)
    cells, missing = read_liberty(masters, arguments.platform)
    base.connect(cells)
    eco.connect(cells)
    print(f"eco_patch: base {len(base.instances)} instances, patched synthesis {len(eco.instances)}; "
          f"{len(missing)} masters without liberty (physical only)")

    # sequential instances matched by name
    def sequential_names(netlist):
        return {name for name, entry in netlist.instances.items()
                if entry[0] in cells and cells[entry[0]].sequential}
    base_registers = sequential_names(base)
    eco_registers = sequential_names(eco)
    added = sorted(eco_registers - base_registers)
    # the clock tree's clones of clock gates exist in the base alone
    lost = sorted(name for name in base_registers - eco_registers if not base.instances[name][0].startswith("ICG"))
    print(f"eco_patch: {len(added)} sequential instances only in the patched synthesis, "
          f"{len(lost)} registers only in the base")
    pattern = re.compile(arguments.new_registers.replace("*", ".*").replace("[", r"\[").replace("]", r"\]") + "$")
    unexpected = [name for name in added if not pattern.match(name)]
    if unexpected or lost:
        for name in (unexpected + lost)[:10]:
            print(f"eco_patch: unmatched register {name}")
        sys.exit("eco_patch: registers differ beyond the new ones")

    mask = (1 << (BLOCKS * BLOCK_BITS)) - 1
    keys = set()
    for netlist in (base, eco):
        for net, (instance, pin) in netlist.driver.items():
            if instance == "":
                keys.add(("port", pin))
            elif cells[netlist.instances[instance][0]].sequential and instance not in added:
                keys.add((instance, pin))
    shared = random_sources(keys, 1)
    fresh_values = random_sources({(name, pin) for name in added for pin in eco.pins[name]}, 2)

    base_simulator = Simulator(base, cells)
    eco_simulator = Simulator(eco, cells)
    base_order = base_simulator.order()
    eco_order = eco_simulator.order()

    base_sources, base_fresh = sources_of(base, cells, shared, mask)
    base_values = base_simulator.run(base_sources, mask, order=base_order)

    # patched synthesis with the new registers at one constant, for which the rule is off and the
    # design must equal the base (the polarity at the cell output follows the mapping), and at random
    eco_sources, eco_fresh = sources_of(eco, cells, shared, mask)
    base_ends = endpoints(base, cells)
    eco_ends = endpoints(eco, cells)
    for key in eco_ends:
        if key not in base_ends and key[0] not in added:
            sys.exit(f"eco_patch: endpoint {key} of the patched synthesis is not in the base")
    common = [key for key in eco_ends if key in base_ends]

    def differences(values):
        return [key for key in common if values.get(eco_ends[key], 0) != base_values.get(base_ends[key], 0)]

    best = None
    for constant in (0, mask):
        off = dict(eco_sources)
        for net, key in eco_fresh:
            off[net] = constant
        eco_off = eco_simulator.run(off, mask, order=eco_order)
        differ = differences(eco_off)
        print(f"eco_patch: new registers at {'1' if constant else '0'}: {len(differ)} endpoints differ from the base")
        if best is None or len(differ) < len(best[1]):
            best = (constant, differ, eco_off)
    differ, eco_off = best[1], best[2]
    if differ:
        for key in differ[:20]:
            print(f"eco_patch: endpoint {key[0]}/{key[1]} differs with the rule off")
        sys.exit(f"eco_patch: {len(differ)} endpoints differ from the base with the rule off")
    on = dict(eco_sources)
    for net, key in eco_fresh:
        on[net] = fresh_values[key]
    eco_on = eco_simulator.run(on, mask, order=eco_order)
    changed = differences(eco_on)
    print(f"eco_patch: {len(changed)} of {len(common)} endpoints change")

    patch = Patch(base, eco, cells, mask, base_values, eco_off, eco_on, added)

    def wrong_count(values):
        return sum(values.get(base_ends[key], 0) != eco_on.get(eco_ends[key], 0) for key in common)

    changed_nets = [base_ends[key] for key in changed]
    if not patch.rectify_registers(changed_nets, base_simulator, base_sources, base_order, wrong_count):
        patch.substitute(changed_nets, eco_order, base_simulator, base_sources, base_order)
    patch.simulate(base_simulator, base_sources, base_order)
    wrong = [key for key in common if patch.values.get(base_ends[key], 0) != eco_on.get(eco_ends[key], 0)]
    print(f"eco_patch: {len(wrong)} endpoints still differ after the substitutions")
    if wrong:
        patch.split([(key, base_ends[key]) for key in wrong], base_simulator, base_sources, base_order)
        patch.simulate(base_simulator, base_sources, base_order)
        wrong = [key for key in common if patch.values.get(base_ends[key], 0) != eco_on.get(eco_ends[key], 0)]
        print(f"eco_patch: {len(wrong)} endpoints still differ after the splits")
    patch.build_substitutions()
    patch.keep_scan_inputs()
    patch.build_splits()
    for key in wrong:
        patch.rewire(key, eco_ends[key])
    for name in added:
        for pin, net in eco.pins[name].items():
            if cells[eco.instances[name][0]].directions.get(pin) == "input" and pin not in CLOCK_PINS:
                patch.register_input(name, pin, net)
    patch.sweep()
    checker = Checker(eco, eco_simulator, eco_order, cells, keys, added, mask, seeds=(4, 5))
    checker.accept(patch)
    patch.relax(checker)
    patch.summary()

    # the patched base against the patched synthesis, on patterns of another seed
    patched = patch.patched_netlist()
    check = Simulator(patched, cells)
    shared = random_sources(keys | {(name, pin) for name in added for pin in eco.pins[name]}, 3)
    patched_sources, unused = sources_of(patched, cells, shared, mask)
    eco_sources, unused = sources_of(eco, cells, shared, mask)
    patched_values = check.run(patched_sources, mask)
    eco_values = eco_simulator.run(eco_sources, mask, order=eco_order)
    patched_ends = endpoints(patched, cells)
    failed = [key for key in eco_ends if key not in patched_ends
              or patched_values.get(patched_ends[key], 0) != eco_values.get(eco_ends[key], 0)]
    if failed:
        # the substitutions alone, with the functions of the patched synthesis on this seed
        base_check, unused = sources_of(base, cells, shared, mask)
        overrides = {net: eco_values[counterparts[0]] for net, counterparts in patch.substitutions.items()}
        pins = {load: eco_values[counterparts[0]] for net, (counterparts, loads) in patch.splits.items() for load in loads}
        base_check.update({net: value for net, value in overrides.items() if net in base_check})
        ideal = base_simulator.run(base_check, mask, overrides=overrides, order=base_order, pin_overrides=pins)
        still = [key for key in common if ideal.get(base_ends[key], 0) != eco_values.get(eco_ends[key], 0)]
        print(f"eco_patch: with the substitutions alone {len(still)} endpoints differ on this seed")
        for key in failed[:20]:
            print(f"eco_patch: endpoint {key[0]}/{key[1]} differs after the patch")
        sys.exit(f"eco_patch: {len(failed)} endpoints differ after the patch")
    print(f"eco_patch: all {len(eco_ends)} endpoints of the patched synthesis agree with the patched base")
    patch.write(arguments.patch)


if __name__ == "__main__":
    main()
