#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_model_ports, read_netlist  # noqa: E402

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")

# flop outputs settle this long after the clock edge, in ps, so that a zero-delay
# clock tree of any depth has finished before the next flop's scan input moves
CLOCK_TO_Q_PS = 50


class CheckError(Exception):
    pass


def model_name(cell):
    match = KIT_CELL.match(cell)
    return f"{match.group(1)}_ASAP7_75t_R" if match else cell


class Design:
    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.parent = {}
        self.cells = []
        self.hierarchy = []
        self.port_bits = []
        if top not in modules:
            raise CheckError(f"module {top} is not in the netlists")
        self.top = modules[top]
        for port in self.top.ports:
            if port not in self.top.directions:
                raise CheckError(f"port {port} of {top} has no direction")
            for bit in self.top.bits(port):
                self.port_bits.append((bit, self.top.directions[port]))
        self.flatten(self.top, ())
        self.index_nets()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    # a space cannot occur inside a Verilog name, so it separates the levels
    @staticmethod
    def key(path, bit):
        return bit if bit.startswith("1'b") else " ".join(path + (bit,))

    def flatten(self, module, path):
        for left, right in module.assigns:
            self.union(self.key(path, left), self.key(path, right))
        for cell, name, pins in module.instances:
            inner = path + (name,)
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if pin not in child.directions or len(port_bits) != len(bits):
                        raise CheckError(f"{'/'.join(inner)}: pin {pin} does not match module {cell}")
                    for port_bit, bit in zip(port_bits, bits):
                        self.union(self.key(inner, port_bit), self.key(path, bit))
                self.flatten(child, inner)
                continue
            model = model_name(cell)
            if model not in self.models:
                raise CheckError(f"{'/'.join(inner)}: no model for cell {cell}")
            directions = self.models[model]["directions"]
            connected = {}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"{'/'.join(inner)}: {cell} has no pin {pin}")
                connected[pin] = [self.key(path, bit) for bit in bits]
            self.cells.append(("/".join(inner), cell, model, connected))
            self.hierarchy.append(inner)

    def index_nets(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for index, (_, _, model, pins) in enumerate(self.cells):
            directions = self.models[model]["directions"]
            for pin, keys in pins.items():
                for key in keys:
                    table = self.drivers if directions[pin] == "output" else self.loads
                    table[self.find(key)].append((index, pin))
        self.outputs = defaultdict(list)
        for bit, direction in self.port_bits:
            root = self.find(bit)
            if direction == "input":
                self.drivers[root].append((None, bit))
            else:
                self.outputs[root].append(bit)
        for constant in ("1'b0", "1'b1"):
            self.drivers[self.find(constant)].append((None, constant))

    def net(self, index, pin):
        keys = self.cells[index][3].get(pin, [])
        return self.find(keys[0]) if len(keys) == 1 else None

    def kind(self, index):
        base = KIT_CELL.match(self.cells[index][2])
        base = base.group(1) if base else ""
        pins = self.cells[index][3]
        if base.startswith("SDF"):
            return "scan"
        if base.startswith("ICG"):
            return "gate"
        if len(pins) == 2 and BUFFER.match(base):
            return "buffer"
        if len(pins) == 2 and INVERTER.match(base):
            return "inverter"
        return "other"

    def single_driver(self, net, where):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            names = [bit if index is None else f"{self.cells[index][0]}/{bit}" for index, bit in drivers]
            raise CheckError(f"{where}: net has {len(drivers)} drivers {names[:4]}")

    # the scan inputs and ports that a net reaches through buffers and
    # inverters, each with the nets on its way
    def reach(self, net):
        found = []
        pending = [(net, 0, [net])]
        seen = set()
        while pending:
            net, inverted, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.outputs.get(net, []):
                found.append(("port", bit, inverted, path))
            for index, pin in self.loads.get(net, []):
                kind = self.kind(index)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", index, inverted, path))
                elif kind in ("buffer", "inverter"):
                    output = self.net(index, [name for name in self.cells[index][3] if name != "A"][0])
                    if output is not None:
                        pending.append((output, inverted ^ (kind == "inverter"), path + [output]))
        return found

    # the clock port behind a pin, through buffers, inverters and clock gates
    def clock_root(self, net, where):
        inverted = 0
        gated = False
        for _ in range(200):
            self.single_driver(net, where)
            index, pin = self.drivers[net][0]
            if index is None:
                return pin, inverted, gated
            kind = self.kind(index)
            if kind == "gate":
                gated = True
                net = self.net(index, "CLK")
            elif kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.net(index, "A")
            else:
                raise CheckError(f"{where}: clock driven by {self.cells[index][1]} {self.cells[index][0]}")
        raise CheckError(f"{where}: clock path longer than 200 cells")

    def chain(self, number):
        start = f"scan_in[{number}]"
        net = self.find(start)
        inverted = 0
        flops = []
        seen = set()
        while True:
            where = f"chain {number} after {len(flops)} flops"
            found = self.reach(net)
            flop_hits = [item for item in found if item[0] == "flop"]
            port_hits = [item for item in found if item[0] == "port" and item[1].startswith("scan_out[")]
            for hit in flop_hits + port_hits:
                for step in hit[3]:
                    self.single_driver(step, where)
            if len(flop_hits) == 1 and not port_hits:
                _, index, path_inverted, _ = flop_hits[0]
                if index in seen:
                    raise CheckError(f"{where}: loops back to {self.cells[index][0]}")
                seen.add(index)
                flops.append(index)
                directions = self.models[self.cells[index][2]]["directions"]
                output = "QN" if "QN" in directions else "Q"
                inverted ^= path_inverted ^ (output == "QN")
                net = self.net(index, output)
                if net is None:
                    raise CheckError(f"{where}: {self.cells[index][0]} has no {output} net")
                continue
            if len(port_hits) == 1 and not flop_hits:
                return {"flops": flops, "inverted": inverted ^ port_hits[0][2], "out": port_hits[0][1]}
            names = [self.cells[item[1]][0] if item[0] == "flop" else item[1] for item in found]
            raise CheckError(f"{where}: {len(flop_hits)} scan inputs and {len(port_hits)} scan outputs next {names[:4]}")


def read_clocks(sdc):
    clocks = {}
    with open(sdc) as handle:
        for line in handle:
            if not line.startswith("create_clock"):
                continue
            match = re.search(r"-period\s+([\d.]+)\s+\[get_ports\s+\{?(\w+)\}?\]", line)
            if not match:
                raise CheckError(f"{sdc}: cannot read {line.strip()}")
            clocks[match.group(2)] = float(match.group(1))
    if not clocks:
        raise CheckError(f"{sdc}: no create_clock")
    return clocks


def sim_netlist(path, output, flop_models):
    pattern = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(?:L|SL|R)(\s)", re.M)

    def rename(match):
        model = f"{match.group(2)}_ASAP7_75t_R"
        suffix = "_delayed" if model in flop_models else ""
        return f"{match.group(1)}{model}{suffix}{match.group(3)}"

    with open(path) as handle:
        text = handle.read()
    with open(output, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        handle.write(pattern.sub(rename, text))


def flop_wrappers(flop_models, models, output):
    with open(output, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for model in sorted(flop_models):
            directions = models[model]["directions"]
            pins = sorted(directions)
            outputs = [pin for pin in pins if directions[pin] == "output"]
            handle.write(f"module {model}_delayed ({', '.join(pins)});\n")
            for pin in pins:
                handle.write(f"  {directions[pin]} {pin};\n")
            for pin in outputs:
                handle.write(f"  wire {pin}_state;\n")
            connections = ", ".join(f".{pin}({pin}_state)" if pin in outputs else f".{pin}({pin})" for pin in pins)
            handle.write(f"  {model} flop ({connections});\n")
            for pin in outputs:
                handle.write(f"  assign #{CLOCK_TO_Q_PS} {pin} = {pin}_state;\n")
            handle.write("endmodule\n")


def testbench(design, top, chains, clocks, cycles, pattern_file, log_file, output):
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    connections = []
    width = len(design.top.bits("scan_in"))
    for port in design.top.ports:
        direction = design.top.directions[port]
        bits = len(design.top.bits(port))
        declared = f"[{bits - 1}:0] " if port in design.top.ranges else ""
        lines.append(f"  {'wire' if direction == 'output' else 'reg'} {declared}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer log;")
    lines.append(f"  dut_top dut ({', '.join(connections)});".replace("dut_top", top))
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    log = $fopen(\"{log_file}\");")
    for port in design.top.ports:
        if design.top.directions[port] != "input":
            continue
        if port in clocks:
            value = "1'b0"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port.endswith("_n"):
            value = "1'b1"
        else:
            value = "0"
        lines.append(f"    {port} = {value};")
    lines.append("  end")
    for port, period in clocks.items():
        if port not in design.top.directions:
            raise CheckError(f"shift clock {port} is not a port of {top}")
        half = period / 2
        lines.append(f"  always #{half:g} {port} = ~{port};")
    for number, chain in chains.items():
        clock = chain["clock"]
        lines.append(f"  integer edge{number} = 0;")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    $fdisplay(log, \"{number} %0d %b\", edge{number}, {chain['out']});")
        lines.append(f"    if (edge{number} < {cycles}) scan_in[{number}] <= pattern[edge{number}][{number}];")
        lines.append(f"    edge{number} = edge{number} + 1;")
        lines.append("  end")
    slowest = max(clocks.values())
    lines.append(f"  initial begin")
    lines.append(f"    #{(cycles + 3) * slowest:.0f};")
    for number, chain in chains.items():
        for position, index in enumerate(chain["flops"]):
            reference = ".".join(part + " " if part.startswith("\\") else part for part in design.hierarchy[index])
            pin = "QN" if "QN" in design.models[design.cells[index][2]]["directions"] else "Q"
            lines.append(f"    $fdisplay(log, \"state {number} {position} %b\", dut.{reference}.{pin});")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# runs of 1 to longest equal bits in random order, so every flop sees both
# transitions and the logic behind the chains toggles less than under
# random bits, which is what bounds the simulation time of the top
def runs(generator, length, longest):
    bits = []
    value = generator.randint(0, 1)
    while len(bits) < length:
        bits.extend([value] * generator.randint(1, longest))
        value ^= 1
    return bits[:length]


# every edge count and polarity at which scan_out repeats scan_in
def measure(driven, observed):
    flipped = driven.translate(str.maketrans("01", "10"))
    matches = []
    for delay in range(len(observed) - 64):
        tail = observed[delay:]
        if tail == driven[:len(tail)]:
            matches.append((delay, 0))
        if tail == flipped[:len(tail)]:
            matches.append((delay, 1))
    return matches


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-10:]
        raise CheckError(f"{command[0]} exited with {result.returncode}: " + " | ".join(tail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", action="append", default=[], help="chain=port, the chain's expected clock")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--longest-run", type=int, default=16)
    args = parser.parse_args()
    label = f"scan-shift {args.top}"

    try:
        for path in args.netlist + args.model + [args.sdc]:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
        os.makedirs(args.out, exist_ok=True)
        modules = {}
        for path in args.netlist:
            modules.update(read_netlist(path))
        models = read_model_ports(args.model)
        design = Design(modules, models, args.top)
        clocks = read_clocks(args.sdc)
        expected_clock = dict(item.split("=", 1) for item in args.clock)

        # trace
        if "scan_in" not in design.top.ranges:
            raise CheckError(f"{args.top} has no scan_in bus")
        count = len(design.top.bits("scan_in"))
        if any(int(number) >= count for number in expected_clock):
            raise CheckError(f"{args.top} has {count} chains, fewer than the clocks given")
        chains = {}
        problems = []
        for number in range(count):
            try:
                chain = design.chain(number)
            except CheckError as error:
                problems.append(str(error))
                print(f"{label} chain {number}: trace broken, {error}")
                continue
            if not chain["flops"]:
                problems.append(f"chain {number} holds no flop")
                print(f"{label} chain {number}: no flop between scan_in and {chain['out']}")
                continue
            roots = set()
            for index in chain["flops"]:
                net = design.net(index, "CLK")
                roots.add(design.clock_root(net, design.cells[index][0]))
            ports = sorted({root[0] for root in roots})
            chain["clock"] = ports[0]
            chain["gated"] = any(root[2] for root in roots)
            if len(ports) != 1 or any(root[1] for root in roots):
                problems.append(f"chain {number} is clocked by {ports} with inversion {sorted({r[1] for r in roots})}")
            if ports[0] not in clocks:
                problems.append(f"chain {number} clock {ports[0]} has no shift clock in {args.sdc}")
            wanted = expected_clock.get(str(number))
            if wanted is not None and wanted != ports[0]:
                problems.append(f"chain {number} is on {ports[0]}, expected {wanted}")
            chains[number] = chain
        if not chains:
            raise CheckError("no chain could be traced")

        with open(os.path.join(args.out, "chains.txt"), "w") as handle:
            for number, chain in chains.items():
                handle.write(f"chain {number} {chain['clock']} {len(chain['flops'])} flops inverted {chain['inverted']}\n")
                for index in chain["flops"]:
                    handle.write(f"  {design.cells[index][0]}\n")

        # simulation files
        used = {cell[2] for cell in design.cells}
        flop_models = {model for model in used if "altos_dff" in models[model]["body"] and KIT_CELL.match(model)}
        sources = []
        for position, path in enumerate(args.netlist):
            sim_path = os.path.join(args.out, f"netlist{position}.v")
            sim_netlist(path, sim_path, flop_models)
            sources.append(sim_path)
        wrappers = os.path.join(args.out, "flops_delayed.v")
        flop_wrappers(flop_models, models, wrappers)
        longest = max(len(chain["flops"]) for chain in chains.values())
        cycles = longest + args.extra_cycles
        generator = random.Random(1)
        columns = [runs(generator, cycles, args.longest_run) for _ in range(count)]
        patterns = [[column[edge] for column in columns] for edge in range(cycles)]
        pattern_file = os.path.join(args.out, "pattern.mem")
        with open(pattern_file, "w") as handle:
            for row in patterns:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
        log_file = os.path.join(args.out, "shift.log")
        bench = os.path.join(args.out, "scan_shift_tb.v")
        testbench(design, args.top, chains, clocks, cycles, os.path.abspath(pattern_file),
                  os.path.abspath(log_file), bench)

        # simulation
        compiled = os.path.join(args.out, "scan_shift.vvp")
        run(["iverilog", "-g2005", "-o", compiled, "-s", "scan_shift_tb", bench, wrappers]
            + sources + args.model, os.path.join(args.out, "compile.log"))
        run(["vvp", "-n", compiled], os.path.join(args.out, "sim.log"))

        observed = defaultdict(dict)
        states = defaultdict(list)
        with open(log_file) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "state":
                    states[int(fields[1])].append(fields[3].lower())
                else:
                    observed[int(fields[0])][int(fields[1])] = fields[2].lower()
        for number, chain in chains.items():
            driven = "".join(str(patterns[edge][number]) for edge in range(cycles))
            seen = "".join(observed[number].get(edge, "?") for edge in range(1, cycles + 1))
            if len(observed[number]) < cycles:
                problems.append(f"chain {number}: {len(observed[number])} samples of {cycles}")
            matches = measure(driven, seen)
            length = len(chain["flops"])
            polarity = "inverted" if chain["inverted"] else "non-inverting"
            if len(matches) == 1:
                delay, inverted = matches[0]
                shifted = f"{delay + 1} edges {'inverted' if inverted else 'non-inverting'}"
            else:
                shifted = "no match" if not matches else f"{len(matches)} matches, the pattern repeats"
            print(f"{label} chain {number} ({chain['clock']}{', gated' if chain['gated'] else ''}): "
                  f"{length} flops traced, out after {shifted}, limit {length} edges {polarity}")
            if matches != [(length - 1, chain["inverted"])]:
                problems.append(f"chain {number}: expected {length} edges {polarity}, got {shifted}")
                unknown = [position for position, value in enumerate(states[number]) if value not in "01"]
                if unknown:
                    problems.append(f"chain {number}: after the shift, flop {unknown[0]} of {length} is unknown "
                                    f"({design.cells[chain['flops'][unknown[0]]][0]})")
    except (CheckError, NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"{label}: cannot run, {error}")
        print(f"{label}: FAIL")
        return 1

    for problem in problems:
        print(f"{label}: {problem}")
    print(f"{label}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
