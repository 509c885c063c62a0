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
                if words[0] == "input":
                    declared = re.match(r"(\[(\d+):(\d+)\])?\s*(\S+)", words[1])
                    if declared.group(1):
                        low, high = sorted((int(declared.group(2)), int(declared.group(3))))
                        self.inputs.update(f"{declared.group(4)}[{bit}]" for bit in range(low, high + 1))
                    else:
                        self.inputs.add(plain(declared.group(4)))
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

    # registers met from scan_in along SI pins, through buffers, and whether scan_out is reached
    def trace(self, chain):
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        flops = []
        while len(flops) <= 5000:
            queue = [net]
            seen = set()
            onward = []
            closed = False
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for name, pin in self.loads.get(current, []):
                    if name == "assign":
                        closed = closed or pin == target
                        queue.append(pin)
                        continue
                    master, pins = self.cells[name]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        onward.append(name)
                    elif BUFFER.match(master) or INVERTER.match(master):
                        queue.extend(pins["Y"])
            if closed and not onward:
                return flops, True
            if len(onward) != 1 or closed:
                return flops, False
            flops.append(onward[0])
            net = self.cells[onward[0]][1]["QN"][0]
        return flops, False


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: chain_ends.py NETLIST ORDER MODELS,...")
    netlist_path, order_path, models = sys.argv[1:]
    netlist = Netlist(netlist_path, read_directions(models.split(",")))

    order = defaultdict(list)
    for number, line in enumerate(open(order_path), 1):
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise SystemExit(f"chain ends: {order_path}:{number} cannot be read")
        order[int(fields[0])].append(fields[1].replace("\\", ""))

    failures = 0
    print("chain  traced  ordered  order    last register")
    for chain in range(CHAINS):
        flops, closed = netlist.trace(chain)
        ordered = order.get(chain, [])
        agrees = closed and flops == ordered
        last = ordered[-1] if ordered else None
        problems = []
        if not closed:
            problems.append(f"the trace from scan_in[{chain}] stops after {len(flops)} registers")
        elif not agrees:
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
        print(f"{chain:<6d} {len(flops):<7d} {len(ordered):<8d} {'agrees' if agrees else 'differs':<8s} {last}")
        for problem in problems:
            print(f"       FAIL: {problem}")
        if problems:
            failures += 1

    print(f"chain ends: {failures} of {CHAINS} chains failed")
    print(f"chain ends {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
