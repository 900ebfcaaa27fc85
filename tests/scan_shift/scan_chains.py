import argparse
import json
import os
import random
import re
import sys

import liberty
import netlist

SCAN_FLOP = re.compile(r"SDFHx\w+_ASAP7_75t_(L|R|SL)$")
CHAINS = 16
RESET_PORTS = ("core_rst_n", "cfg_rst_n")
EXAMPLES = 4

# the fifteen core_clk chains may differ by 5% of the longest one. stitching by location gives
# them equal lengths, and the margin lets an ECO hang its dozen flops on one chain. chain 15 holds
# the cfg_clk flops alone, so its length is reported and not bounded.
BALANCE = 0.05

# random bits that follow the 0011 pattern, so that the pattern phase outlasts the longest chain
EXTRA = 64


def chain_clock(index):
    return "cfg_clk" if index == CHAINS - 1 else "core_clk"


def pin_net(instance, pin):
    nets = instance.connections.get(pin, [])
    return nets[0] if len(nets) == 1 else None


class Design:
    def __init__(self, path, platform):
        self.netlist = netlist.read(path)
        masters = {instance.master for instance in self.netlist.instances}
        self.cells = liberty.read_cells(masters, liberty.kit_files(platform))
        self.alias = {}
        for left, right in self.netlist.assigns:
            self.join(left, right)
        self.drivers = {}
        self.problems = []
        for name, (direction, msb, lsb) in self.netlist.ports.items():
            if direction == "input":
                for bit in self.netlist.port_bits(name):
                    self.drive(bit, ("port", bit))
        for instance in self.netlist.instances:
            cell = self.cells.get(instance.master)
            if cell is None:
                if instance.connections:
                    self.problems.append(f"{instance.master} has no liberty view")
                continue
            for pin, nets in instance.connections.items():
                attributes = cell.pins.get(pin)
                if attributes is None:
                    self.problems.append(f"{netlist.display(instance.name)} has no pin {pin}")
                    continue
                if attributes["direction"] != "output":
                    continue
                for offset, net in enumerate(nets):
                    bit = attributes["low"] + attributes["width"] - 1 - offset
                    label = pin if attributes["width"] == 1 else f"{pin}[{bit}]"
                    self.drive(net, ("pin", instance, label))

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.canonical(left)
        right = self.canonical(right)
        if left != right:
            self.alias[left] = right

    def drive(self, net, driver):
        net = self.canonical(net)
        if net in self.drivers:
            self.problems.append(f"net {netlist.display(net)} has two drivers")
        self.drivers[net] = driver

    def trace(self, net, through_gates=False):
        # walks back through buffers, inverters and delay cells (and clock gates when asked)
        inversions = 0
        gates = []
        for step in range(10000):
            if net is None:
                return ("open", None), inversions, gates
            net = self.canonical(net)
            if net.startswith("1'b"):
                return ("constant", net[3:]), inversions, gates
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net), inversions, gates
            if driver[0] == "port":
                return driver, inversions, gates
            instance, pin = driver[1], driver[2]
            cell = self.cells[instance.master]
            role = cell.single_input_function()
            if role is not None:
                inversions += role == "inverter"
                net = pin_net(instance, cell.inputs()[0])
                continue
            if through_gates and cell.is_clock_gate() and cell.pins[pin]["clock_gate_out_pin"]:
                clock_pin = [name for name in cell.order if cell.pins[name]["clock_gate_clock_pin"]][0]
                gates.append(instance)
                net = pin_net(instance, clock_pin)
                continue
            return driver, inversions, gates
        return ("loop", net), inversions, gates


def describe(source):
    if source[0] == "pin":
        return f"{netlist.display(source[1].name)}/{source[2]} ({source[1].master})"
    if source[0] == "constant":
        return f"constant {source[1]}"
    if source[0] == "undriven":
        return f"undriven net {netlist.display(source[1])}"
    if source[0] == "loop":
        return f"a buffer loop at {netlist.display(source[1])}"
    if source[0] == "open":
        return "an open pin"
    return f"port {source[1]}"


class Findings:
    def __init__(self):
        self.kinds = {}

    def add(self, kind, example):
        self.kinds.setdefault(kind, []).append(example)

    def report(self):
        for kind, examples in self.kinds.items():
            print(f"scan_chains: {kind}: {len(examples)}, for example")
            for example in examples[:EXAMPLES]:
                print(f"  {example}")

    def __bool__(self):
        return bool(self.kinds)


def reset_synchronizers(design, flops, findings):
    # first stages sample a reset pin through buffers or inverters, second stages their first stage
    stages = {}
    first = {}
    for instance in flops:
        source, inversions, gates = design.trace(pin_net(instance, "D"))
        if source[0] == "port" and source[1] in RESET_PORTS:
            stages[instance.name] = (source[1], 1)
            first.setdefault(source[1], []).append(instance)
    for instance in flops:
        if instance.name in stages:
            continue
        source, inversions, gates = design.trace(pin_net(instance, "D"))
        for port, instances in first.items():
            if source[0] == "pin" and source[1] in instances:
                stages[instance.name] = (port, 2)
    for port in RESET_PORTS:
        found = sorted(stage[1] for stage in stages.values() if stage[0] == port)
        if found != [1, 2]:
            findings.add("reset synchronizers without exactly two stages", f"{port}: stages {found}")
    for instance in flops:
        if instance.name not in stages:
            findings.add("flops outside every chain that are no reset synchronizer stage",
                         f"{netlist.display(instance.name)} ({instance.master})")
    return stages


def trace_chains(design, findings):
    scan_flops = []
    other_flops = []
    for instance in design.netlist.instances:
        cell = design.cells.get(instance.master)
        if cell is None or not cell.is_sequential() or cell.is_clock_gate():
            continue
        if SCAN_FLOP.match(instance.master) and cell.ff:
            scan_flops.append(instance)
        else:
            other_flops.append(instance)
    if not scan_flops:
        findings.add("no scan flops", design.netlist.module)
        return [], 0
    stages = reset_synchronizers(design, other_flops, findings)
    scan_set = set(scan_flops)

    # scan input of every flop back to its source
    heads = {index: [] for index in range(CHAINS)}
    successors = {}
    for instance in scan_flops:
        source, inversions, gates = design.trace(pin_net(instance, "SI"))
        name = netlist.display(instance.name)
        if source[0] == "pin" and source[1] is instance:
            findings.add("flops that shift into themselves", name)
        elif source[0] == "pin" and source[1].name in stages:
            port, stage = stages[source[1].name]
            findings.add("scan inputs driven by a reset synchronizer", f"{name} from stage {stage} of {port}")
        elif source[0] == "pin" and source[1] in scan_set and source[2] == "QN":
            successors.setdefault(source[1].name, []).append((instance, inversions))
        elif source[0] == "port" and re.fullmatch(r"scan_in\[\d+\]", source[1]):
            heads[int(source[1][8:-1])].append((instance, inversions))
        else:
            findings.add("scan inputs not driven by a scan flop or scan_in", f"{name} from {describe(source)}")

    # chain ends at scan_out
    tails = {}
    for index in range(CHAINS):
        source, inversions, gates = design.trace(f"scan_out[{index}]")
        if source[0] == "pin" and source[1].name in stages:
            port, stage = stages[source[1].name]
            findings.add("chains ending on a reset synchronizer", f"scan_out[{index}] on stage {stage} of {port}")
        elif source[0] == "pin" and source[1] in scan_set and source[2] == "QN":
            tails[index] = (source[1], inversions)
        else:
            findings.add("scan outputs not driven by a scan flop", f"scan_out[{index}] from {describe(source)}")

    chains = []
    placed = {}
    for index in range(CHAINS):
        if len(heads[index]) != 1:
            findings.add("scan inputs that do not feed exactly one scan flop",
                         f"scan_in[{index}] feeds {len(heads[index])}")
            chains.append(None)
            continue
        instance, inversions = heads[index][0]
        flops = [instance]
        while True:
            if instance.name in placed:
                findings.add("flops reached twice",
                             f"{netlist.display(instance.name)} in chains {placed[instance.name]} and {index}")
                break
            placed[instance.name] = index
            inversions += 1
            following = successors.get(instance.name, [])
            if len(following) > 1:
                findings.add("flops that feed more than one scan input", netlist.display(instance.name))
            if not following:
                break
            instance, link = following[0]
            inversions += link
            flops.append(instance)
        tail = tails.get(index)
        if tail is not None and tail[0] is not flops[-1]:
            findings.add("chains whose last flop does not drive their scan_out",
                         f"chain {index} ends at {netlist.display(flops[-1].name)}, scan_out[{index}] comes from "
                         f"{netlist.display(tail[0].name)}")
        if tail is not None:
            inversions += tail[1]
        chains.append({"index": index, "flops": flops, "parity": inversions % 2})
    for instance in scan_flops:
        if instance.name not in placed:
            findings.add("scan flops on no chain", netlist.display(instance.name))
    return chains, len(scan_flops)


def check_clocks(design, chains, findings):
    # every clock gate on the way must take test_mode on its test pin, or it may stop the shift
    sources = {}
    tested = {}
    for chain in chains:
        if chain is None:
            continue
        expected = chain_clock(chain["index"])
        gated = 0
        for instance in chain["flops"]:
            net = pin_net(instance, "CLK")
            net = net and design.canonical(net)
            if net not in sources:
                sources[net] = design.trace(net, through_gates=True)
            source, inversions, gates = sources[net]
            gated += bool(gates)
            if source != ("port", expected):
                findings.add("flops clocked from the wrong source",
                             f"chain {chain['index']}: {netlist.display(instance.name)} from {describe(source)}")
            elif inversions % 2:
                findings.add("flops clocked on the falling edge",
                             f"chain {chain['index']}: {netlist.display(instance.name)}")
            for gate in gates:
                if gate.name not in tested:
                    cell = design.cells[gate.master]
                    test_pin = [name for name in cell.order if cell.pins[name]["clock_gate_test_pin"]][0]
                    test, test_inversions, unused = design.trace(pin_net(gate, test_pin))
                    tested[gate.name] = test == ("port", "test_mode") and test_inversions % 2 == 0
                    if not tested[gate.name]:
                        findings.add("clock gates whose test pin does not follow test_mode",
                                     f"{netlist.display(gate.name)} from {describe(test)}")
        chain["clock"] = expected
        chain["gated"] = gated
    return len(tested)


def check_balance(chains, findings):
    lengths = [len(chain["flops"]) for chain in chains[:CHAINS - 1]]
    if min(lengths) < (1 - BALANCE) * max(lengths):
        findings.add("core_clk chains out of balance",
                     f"shortest {min(lengths)}, longest {max(lengths)}, bound {1 - BALANCE:.2f} of the longest")


def write_stimulus(chains, folder):
    # patterns chosen so that a chain one flop too long or too short, or inverted, fails at once
    longest = max(len(chain["flops"]) for chain in chains)
    generator = random.Random(1)
    phases = [("pattern", longest + EXTRA), ("zeros", longest + 8), ("ones", longest + 8), ("drain", longest)]
    columns = []
    for chain in chains:
        bits = [(cycle // 2) % 2 for cycle in range(longest)]
        bits += [generator.randrange(2) for cycle in range(EXTRA)]
        bits += [0] * (longest + 8) + [1] * (longest + 8) + [0] * longest
        columns.append(bits)
    cycles = len(columns[0])
    with open(os.path.join(folder, "stimulus.hex"), "w") as stream:
        for cycle in range(cycles):
            word = sum(columns[index][cycle] << index for index in range(CHAINS))
            stream.write(f"{word:04x}\n")
    return cycles, phases


def trace_command(arguments):
    design = Design(arguments.netlist, arguments.platform)
    findings = Findings()
    for problem in design.problems:
        findings.add("netlist problems", problem)
    chains, scan_flops = trace_chains(design, findings)
    complete = len(chains) == CHAINS and all(chain is not None for chain in chains)
    gates = 0
    if complete:
        gates = check_clocks(design, chains, findings)
        check_balance(chains, findings)
    lengths = " ".join(str(len(chain["flops"])) if chain else "-" for chain in chains)
    if findings or not complete:
        findings.report()
        print(f"scan_shift: FAIL trace, {scan_flops} scan flops, chain lengths {lengths or 'none'}")
        return 1

    os.makedirs(arguments.output, exist_ok=True)
    cycles, phases = write_stimulus(chains, arguments.output)
    record = {"cycles": cycles, "phases": phases, "chains": []}
    for chain in chains:
        flops = [netlist.display(instance.name) for instance in chain["flops"]]
        record["chains"].append({"index": chain["index"], "clock": chain["clock"], "length": len(flops),
                                 "parity": chain["parity"], "gated": chain["gated"], "flops": flops})
        print(f"scan_chains: chain {chain['index']:2d} {chain['clock']:8s} {len(flops):4d} flops, "
              f"{chain['gated']:4d} behind clock gates, {'inverting' if chain['parity'] else 'not inverting'}, "
              f"{flops[0]} to {flops[-1]}")
    with open(os.path.join(arguments.output, "chains.json"), "w") as stream:
        json.dump(record, stream, indent=1)
    print(f"scan_chains: {scan_flops} scan flops on {CHAINS} chains, {gates} clock gates open on test_mode, "
          f"both reset synchronizers outside the chains, {cycles} shift cycles")
    return 0


def compare_command(arguments):
    with open(os.path.join(arguments.output, "chains.json")) as stream:
        record = json.load(stream)
    with open(os.path.join(arguments.output, "stimulus.hex")) as stream:
        stimulus = [int(line, 16) for line in stream.read().split()]
    with open(os.path.join(arguments.output, "scan_out.txt")) as stream:
        samples = stream.read().split()
    lengths = " ".join(str(chain["length"]) for chain in record["chains"])
    if len(samples) != record["cycles"]:
        print(f"scan_shift: FAIL simulation gave {len(samples)} of {record['cycles']} cycles, "
              f"chain lengths {lengths}")
        return 1

    starts = []
    start = 0
    for name, length in record["phases"]:
        starts.append((start, name))
        start += length
    mismatches = 0
    for chain in record["chains"]:
        index = chain["index"]
        errors = []
        for cycle in range(chain["length"], record["cycles"]):
            expected = str(((stimulus[cycle - chain["length"]] >> index) & 1) ^ chain["parity"])
            seen = samples[cycle][CHAINS - 1 - index]
            if seen != expected:
                phase = [name for begin, name in starts if begin <= cycle - chain["length"]][-1]
                errors.append(f"cycle {cycle} ({phase}) expected {expected} saw {seen}")
        if errors:
            print(f"scan_shift: chain {index} {len(errors)} mismatches, first {errors[0]}")
        mismatches += len(errors)
    verdict = "FAIL" if mismatches else "PASS"
    print(f"scan_shift: {verdict} {CHAINS} chains, lengths {lengths}, {record['cycles']} cycles, "
          f"{mismatches} mismatches")
    return 1 if mismatches else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("platform")
    trace.add_argument("output")
    compare = commands.add_parser("compare")
    compare.add_argument("output")
    arguments = parser.parse_args()
    command = trace_command if arguments.command == "trace" else compare_command
    try:
        status = command(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_shift: FAIL {arguments.command} stopped: {error!r}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
