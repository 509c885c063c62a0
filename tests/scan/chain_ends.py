#!/usr/bin/env python3

import re
import sys
from collections import defaultdict

CHAINS = 24
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|fakeram|fakeregfile)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                directions[module] = {}
                continue
            for kind, name in re.findall(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line):
                if module:
                    directions[module][name] = kind
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        header_end = text.index(";")
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.assigned = {}
        self.directions = directions

        for statement in text[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire"):
                if words[0] != "wire":
                    ports = self.inputs if words[0] == "input" else self.outputs
                    declared = re.match(r"(\[(\d+):(\d+)\])?\s*(\S+)", words[1])
                    if declared.group(1):
                        low, high = sorted((int(declared.group(2)), int(declared.group(3))))
                        ports.update(f"{declared.group(4)}[{bit}]" for bit in range(low, high + 1))
                    else:
                        ports.add(plain(declared.group(4)))
                continue
            if words[0] == "assign":
                left, right = (plain(side) for side in words[1].split("=", 1))
                self.assigned[left] = right
                self.loads[right].append(("assign", left))
                continue

            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise SystemExit(f"chain ends: cannot read the statement '{statement[:80]}'")
            master, name, body = found.group(1), plain(found.group(2)), found.group(3)
            if master not in directions:
                raise SystemExit(f"chain ends: no model gives the pin directions of {master}")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                connection = connection.strip()
                nets = [plain(net) for net in connection.strip("{}").split(",")] if connection else []
                pins[pin] = nets
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"chain ends: {master} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            self.cells[name] = (master, pins)

    def clock_root(self, net, depth=0):
        if net in self.inputs:
            return net
        if net in self.assigned:
            return self.clock_root(self.assigned[net], depth + 1)
        if net not in self.driver or depth > 100:
            return "unknown"
        name, _ = self.driver[net]
        master, pins = self.cells[name]
        if BUFFER.match(master) or INVERTER.match(master):
            return self.clock_root(pins["A"][0], depth + 1)
        if master.startswith("ICG"):
            return self.clock_root(pins["CLK"][0], depth + 1)
        return f"unknown ({name})"

    def domain(self, name):
        master, pins = self.cells[name]
        clock = pins.get("CLK") or pins.get("clk") or pins.get("rclk")
        return self.clock_root(clock[0])

    # registers of another clock in the cone of a register's D input
    def crossing_sources(self, name):
        own = self.domain(name)
        queue = list(self.cells[name][1]["D"])
        seen = set()
        sources = []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.assigned:
                queue.append(self.assigned[net])
                continue
            if net not in self.driver:
                continue
            driver, _ = self.driver[net]
            master, pins = self.cells[driver]
            if REGISTER.match(master):
                if self.domain(driver) != own:
                    sources.append(driver)
                continue
            for pin, nets in pins.items():
                if self.directions[master][pin] == "input":
                    queue.extend(nets)
        return sources

    # scan flop SI pins and scan_out ports behind a net, with the inversion on the way
    def fan_out(self, net):
        queue = [(net, 0)]
        seen = set()
        inputs = []
        ports = []
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                ports.append((current, inverted))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    queue.append((pin, inverted))
                    continue
                master, pins = self.cells[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    inputs.append((name, inverted))
                elif BUFFER.match(master) or INVERTER.match(master):
                    if self.directions[master] != {"A": "input", "Y": "output"}:
                        raise SystemExit(f"chain ends: {master} is not a one-input buffer or inverter")
                    stage = 1 if INVERTER.match(master) else 0
                    queue.extend((output, inverted ^ stage) for output in pins.get("Y", []))
        return inputs, ports

    # registers from scan_in[chain] to scan_out[chain], the chain's inversion, and where it went wrong
    def trace(self, chain, length):
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        flops = []
        met = set()
        inverted = 0
        while True:
            inputs, ports = self.fan_out(net)
            where = f"register {len(flops)} ({flops[-1]})" if flops else net
            if len(inputs) > 1:
                names = ", ".join(name for name, _ in inputs[:3])
                return flops, inverted, f"{where} drives the SI of {len(inputs)} registers ({names})"
            if inputs and ports:
                return flops, inverted, f"{where} drives both {ports[0][0]} and the SI of {inputs[0][0]}"
            if not inputs and not ports:
                return flops, inverted, f"the chain breaks after {where}, which reaches no SI and no scan_out"
            if ports:
                reached = ", ".join(port for port, _ in ports)
                if reached != target:
                    return flops, inverted, f"the chain ends on {reached}, not on {target}"
                return flops, inverted ^ ports[0][1], None

            name, stage = inputs[0]
            if name in met:
                return flops, inverted, f"{where} drives the SI of {name}, which is already in the chain"
            if len(flops) == length:
                return flops, inverted, f"the chain holds more than the {length} registers of the report"
            flops.append(name)
            met.add(name)
            # SDFH and SDFL flops have only an inverting output
            inverted ^= stage ^ 1
            output = self.cells[name][1].get("QN", [])
            if len(output) != 1:
                return flops, inverted, f"{name} has no QN connection"
            net = output[0]


def read_report(path):
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or not re.match(r"^chain +clock +length +inverting +scan_in +scan_out *$", lines[0]):
        raise SystemExit(f"chain ends: the header of {path} is not recognized")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split()
        if (len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in ("yes", "no")
                or fields[4] != f"scan_in[{fields[0]}]" or fields[5] != f"scan_out[{fields[0]}]"):
            raise SystemExit(f"chain ends: {path}:{number} cannot be read")
        chain = int(fields[0])
        if chain in chains:
            raise SystemExit(f"chain ends: {path} lists chain {chain} twice")
        chains[chain] = (int(fields[2]), fields[3] == "yes")
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"chain ends: {path} does not list exactly the chains 0 to {CHAINS - 1}")
    return chains


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: chain_ends.py NETLIST CHAINS_REPORT ORDER MODELS,...")
    netlist_path, report_path, order_path, models = sys.argv[1:]
    report = read_report(report_path)
    netlist = Netlist(netlist_path, read_directions(models.split(",")))

    order = defaultdict(list)
    for number, line in enumerate(open(order_path), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise SystemExit(f"chain ends: {order_path}:{number} cannot be read")
        order[int(fields[0])].append(fields[1].replace("\\", ""))

    failures = 0
    print("chain  traced  reported  ordered  inverting  order    last register")
    for chain in range(CHAINS):
        length, inverting = report[chain]
        flops, inverted, broken = netlist.trace(chain, length)
        ordered = order.get(chain, [])
        agrees = broken is None and flops == ordered
        last = ordered[-1] if ordered else None
        problems = []
        if broken:
            problems.append(broken)
        else:
            if len(flops) != length:
                problems.append(f"the trace meets {len(flops)} registers, the report gives {length}")
            if bool(inverted) != inverting:
                problems.append(f"the chain {'inverts' if inverted else 'does not invert'}, "
                                f"the report says {'it does' if inverting else 'it does not'}")
            if not agrees:
                first = next((i for i, (a, b) in enumerate(zip(flops, ordered)) if a != b), min(len(flops), len(ordered)))
                problems.append(f"netlist and order file part at position {first + 1}")
        if last is None:
            problems.append("the order file lists no register")
        elif last not in netlist.cells:
            problems.append(f"{last} is not in the netlist")
        elif netlist.domain(last).startswith("unknown"):
            problems.append(f"the clock of {last} does not trace back to a clock input")
        else:
            sources = netlist.crossing_sources(last)
            if sources:
                problems.append(f"ends on the first stage of a synchronizer (D from {sources[0]}, {netlist.domain(sources[0])})")
        found = "-" if broken else ("yes" if inverted else "no")
        print(f"{chain:<6d} {len(flops):<7d} {length:<9d} {len(ordered):<8d} {found:<10s} {'agrees' if agrees else 'differs':<8s} {last}")
        for problem in problems:
            print(f"       chain {chain} FAIL: {problem}")
        if problems:
            failures += 1

    print(f"chain ends: {failures} of {CHAINS} chains failed")
    print(f"chain ends {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
