"""Scan chains traced through a gate-level netlist"""

import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "xsim"))
from netlist import HEADER, KEYWORDS, clean_name, expand_bits  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("core_clk", "cfg_clk")
MAX_BUFFER_DEPTH = 12
MAX_CLOCK_DEPTH = 64


def read_chains(path):
    if not Path(path).is_file():
        sys.exit(f"scan-shift: FAIL chain file {path} does not exist")
    chains = json.loads(Path(path).read_text())
    if sorted(chains, key=int) != [str(index) for index in range(8)]:
        sys.exit(f"scan-shift: FAIL {path} does not hold chains 0 to 7")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"scan-shift: FAIL chain {index} gives length {chain['length']} "
                     f"with {len(chain['flops'])} flops")
    return {int(index): chain for index, chain in chains.items()}


class Connectivity:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.assigns:
            left_bits = expand_bits(left, netlist.widths)
            right_bits = expand_bits(right, netlist.widths)
            if len(left_bits) != len(right_bits):
                sys.exit(f"scan-shift: FAIL cannot match the widths of 'assign {left} = {right}'")
            for one, other in zip(left_bits, right_bits):
                # Two nets tied to one constant stay apart
                if not one.startswith("1'b") and not other.startswith("1'b"):
                    self.union(one, other)
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in netlist.instances:
            self.cells[name] = (cell, pins)
            for pin, expression in pins.items():
                table = self.drivers if pin in outputs.get(cell, ()) else self.loads
                for bit in expand_bits(expression, netlist.widths) if expression else []:
                    if not bit.startswith("1'b"):
                        table.setdefault(self.find(bit), []).append((name, pin))

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        return root

    def union(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.alias[one] = other

    def net(self, expression):
        bits = expand_bits(expression, self.netlist.widths)
        if len(bits) != 1:
            return None
        return self.find(bits[0])

    def pin_net(self, instance, pin):
        expression = self.cells[instance][1].get(pin)
        return self.net(expression) if expression else None

    # SI pins and the port reached from a net through buffers and inverters
    def scan_loads(self, net, port):
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inversions, depth = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current == port:
                found.append(("port", port, inversions))
            for name, pin in self.loads.get(current, ()):
                cell = self.cells[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "A" and depth < MAX_BUFFER_DEPTH and (BUFFER.match(cell) or INVERTER.match(cell)):
                    step = 1 if INVERTER.match(cell) else 0
                    pending.append((self.pin_net(name, "Y"), inversions + step, depth + 1))
        return found

    def clock_root(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(MAX_CLOCK_DEPTH):
            if net in CLOCK_PORTS:
                return net
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            name, _ = drivers[0]
            cell = self.cells[name][0]
            if CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(name, "A")
            else:
                return None
        return None


def trace(connectivity, index):
    """Flops from scan_in[index] to scan_out[index], and what went wrong"""
    net = connectivity.find(f"scan_in[{index}]")
    port = connectivity.find(f"scan_out[{index}]")
    flops = []
    inversions = 0
    visited = set()
    while True:
        found = connectivity.scan_loads(net, port)
        if not found:
            where = flops[-1] if flops else f"scan_in[{index}]"
            return flops, inversions, f"stops after {where}, with no SI pin or scan_out[{index}] beyond it"
        if len(found) > 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            names = ", ".join(name for _, name, _ in found[:4])
            return flops, inversions, f"forks after {where} into {names}"
        kind, name, steps = found[0]
        inversions += steps
        if kind == "port":
            return flops, inversions, None
        if name in visited:
            return flops, inversions, f"loops back to {name}"
        visited.add(name)
        flops.append(name)
        net = connectivity.pin_net(name, "QN")


def check_structure(netlist, outputs, chains):
    """Trace every chain and compare it with the chain file; returns the failures"""
    connectivity = Connectivity(netlist, outputs)
    scan_flops = {name for cell, name, _ in netlist.instances if SCAN_FLOP.match(cell)}
    failures = []
    print(f"scan-shift: {len(scan_flops)} scan flops in the netlist")
    for index in range(8):
        expected = [clean_name(name) for name in chains[index]["flops"]]
        flops, inversions, problem = trace(connectivity, index)
        roots = {}
        for name in flops:
            root = connectivity.clock_root(name)
            roots[root] = roots.get(root, 0) + 1
        print(f"scan-shift: chain {index} traced {len(flops)} flops (file {len(expected)}), "
              f"{inversions} inverting cells outside the flops, clocks "
              + ", ".join(f"{root or 'unknown'} {count}" for root, count in sorted(roots.items(), key=str)))
        if problem:
            failures.append(f"chain {index} {problem}")
        if len(flops) != len(expected):
            failures.append(f"chain {index} has {len(flops)} flops in the netlist and {len(expected)} in the file")
        else:
            for position, (traced, listed) in enumerate(zip(flops, expected)):
                if traced != listed:
                    failures.append(f"chain {index} position {position} is {traced} in the netlist, "
                                    f"{listed} in the file")
                    break
        if inversions % 2:
            failures.append(f"chain {index} has {inversions} inverting cells besides its flops, so its polarity "
                            f"is not that of {len(flops)} inversions")
        if set(roots) != {chains[index]["clock"]}:
            failures.append(f"chain {index} should be on {chains[index]['clock']} alone")
    listed = {clean_name(name) for chain in chains.values() for name in chain["flops"]}
    unlisted = scan_flops - listed
    if unlisted:
        failures.append(f"{len(unlisted)} scan flops are in no chain, e.g. {sorted(unlisted)[0]}")
    return failures


# Shift-mode cone: the scan flops with the logic that reaches their SI, SE and
# CLK pins or a scan_out port. D pins are left out and float in the copy.
def shift_cone(netlist, outputs):
    connectivity = Connectivity(netlist, outputs)
    kept = set()
    pending = [name for cell, name, _ in netlist.instances if SCAN_FLOP.match(cell)]
    for bit in netlist.port_bits("output"):
        if bit.startswith("scan_out["):
            pending += [name for name, _ in connectivity.drivers.get(connectivity.find(bit), [])]
    while pending:
        name = pending.pop()
        if name in kept:
            continue
        kept.add(name)
        cell, pins = connectivity.cells[name]
        for pin, expression in pins.items():
            if not expression or pin in outputs.get(cell, ()) or (SCAN_FLOP.match(cell) and pin == "D"):
                continue
            for bit in expand_bits(expression, netlist.widths):
                for driver, _ in connectivity.drivers.get(connectivity.find(bit), []):
                    if driver not in kept:
                        pending.append(driver)
    return kept


def write_cone(source, target, kept):
    text = Path(source).read_text()
    pieces = []
    position = 0
    for match in HEADER.finditer(text):
        if match.group(1) in KEYWORDS or match.start() < position:
            continue
        end = text.find(";", match.end()) + 1
        if clean_name(match.group(2)) not in kept:
            pieces.append(text[position:match.start()])
            position = end
    pieces.append(text[position:])
    Path(target).write_text("".join(pieces))
