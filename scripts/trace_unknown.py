#!/usr/bin/env python3
# Run as: scripts/trace_unknown.py --netlist N.json --vcd D.vcd --output PORT [--bit B] --edge E

import argparse
import bisect
import collections
import json
import sys

MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64"}
MACRO_CONTROL = {"ce_in", "we_in", "addr_in", "ren_in", "raddr_in"}
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
STEERING = {"$mux"}
BITWISE = {"$buf", "$pos", "$not", "$and", "$or", "$xor", "$xnor"}


# VCD
class Waves:
    def __init__(self, path, scope):
        self.names = {}
        self.changes = collections.defaultdict(list)
        path_stack = []
        with open(path) as handle:
            for line in handle:
                if line.startswith("$enddefinitions"):
                    break
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    path_stack.append(words[2])
                elif words[0] == "$upscope":
                    path_stack.pop()
                elif words[0] == "$var" and ".".join(path_stack) == scope:
                    name = words[4].lstrip("\\")
                    self.names[name] = (words[3], int(words[2]))
            time = 0
            for line in handle:
                if not line or line[0] in "$\n":
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                elif line[0] in "bB":
                    value, code = line[1:].split()
                    self.changes[code].append((time, value))
                elif line[0] in "01xzXZ":
                    self.changes[line[1:].strip()].append((time, line[0]))
        self.times = {code: [item[0] for item in items] for code, items in self.changes.items()}

    def bit(self, name, index, time):
        code, width = self.names[name]
        position = bisect.bisect_right(self.times[code], time) - 1
        if position < 0:
            return "x"
        value = self.changes[code][position][1].lower()
        if len(value) < width:
            value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
        return value[width - 1 - index]

    def history(self, name, index, time):
        code, width = self.names[name]
        values = []
        for change_time, value in self.changes[code]:
            if change_time > time:
                break
            value = value.lower()
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            values.append(value[width - 1 - index])
        return values


# NETLIST
class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.bit_names = {}
        self.rtl_names = {}
        for name, net in module["netnames"].items():
            if net.get("upto"):
                continue
            generated = name.startswith("net_")
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                self.bit_names.setdefault(bit, (name, index))
                if not generated and bit not in self.rtl_names:
                    self.rtl_names[bit] = (name, index)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, port, index)
        self.inputs = set()
        for port in self.ports.values():
            if port["direction"] == "input":
                self.inputs.update(port["bits"])

    def label(self, bit):
        name, index = self.rtl_names.get(bit, self.bit_names.get(bit, ("?", 0)))
        return f"{name}[{index}]"


# TRACE
class Tracer:
    def __init__(self, netlist, waves, half_period):
        self.netlist = netlist
        self.waves = waves
        self.half_period = half_period

    def sample_time(self, cycle):
        # Just before the edge after `cycle`, where every net has settled.
        return (2 * cycle + 1) * self.half_period - 1

    def value(self, bit, cycle):
        if isinstance(bit, str):
            return bit
        name, index = self.netlist.bit_names[bit]
        if name not in self.waves.names:
            name, index = self.netlist.rtl_names.get(bit, (name, index))
        return self.waves.bit(name, index, self.sample_time(cycle))

    def unknown(self, bit, cycle):
        return self.value(bit, cycle) in "xz"

    def unknown_since_power_up(self, bit, cycle):
        name, index = self.netlist.bit_names[bit]
        values = self.waves.history(name, index, self.sample_time(cycle))
        return all(value in "xz" for value in values)

    def port_bit(self, cell, port, index):
        bits = cell["connections"][port]
        if index < len(bits):
            return bits[index]
        signed = int(cell["parameters"].get(port + "_SIGNED", "0"), 2)
        return bits[-1] if signed else "0"

    def clock_gate(self, bit):
        seen = 0
        while bit in self.netlist.driver and seen < 64:
            name, port, _ = self.netlist.driver[bit]
            cell = self.netlist.cells[name]
            if cell["type"] == CLOCK_GATE:
                return name
            if cell["type"] != "$buf":
                return None
            bit = cell["connections"]["A"][0] if len(cell["connections"]["A"]) == 1 else None
            seen += 1
        return None

    def causes(self, bit, cycle):
        """Unknown inputs that explain an unknown bit, and a root label if there are none."""
        if isinstance(bit, str):
            return [], "constant x in the netlist"
        if bit in self.netlist.inputs:
            return [], "slice input port"
        if bit not in self.netlist.driver:
            return [], "undriven net"
        name, port, index = self.netlist.driver[bit]
        cell = self.netlist.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        source = cell.get("attributes", {}).get("src", "")
        if "/rtl/" in source:
            source = "rtl/" + source.split("/rtl/", 1)[1]

        if kind == "$dff":
            if self.unknown_since_power_up(bit, cycle):
                return [], f"register unknown since power-up ({source})"
            if cycle == 0:
                return [], f"register unknown at the first cycle ({source})"
            data = connections["D"][index]
            gate = self.clock_gate(connections["CLK"][0])
            if gate is not None:
                gate_cell = self.netlist.cells[gate]
                enables = gate_cell["connections"]["ENA"] + gate_cell["connections"]["SE"]
                enable_values = [self.value(enable, cycle - 1) for enable in enables]
                if all(value == "0" for value in enable_values):
                    return [(bit, cycle - 1)], None
                unknown_enables = [(enable, cycle - 1) for enable, value
                                   in zip(enables, enable_values) if value in "xz"]
                if unknown_enables:
                    held = [(bit, cycle - 1)] if self.unknown(bit, cycle - 1) else []
                    data_cause = [(data, cycle - 1)] if self.unknown(data, cycle - 1) else []
                    return unknown_enables + held + data_cause, None
            if self.unknown(data, cycle - 1):
                return [(data, cycle - 1)], None
            return [], f"register loaded known data but reads unknown ({source})"

        if kind in MACROS:
            if cycle == 0:
                return [], f"SRAM model {name} before its first read"
            controls = []
            for control_port in sorted(MACRO_CONTROL & set(connections)):
                for control_bit in connections[control_port]:
                    if self.unknown(control_bit, cycle - 1):
                        controls.append((control_bit, cycle - 1))
            if controls:
                return controls, None
            return [], f"SRAM model content unknown, read of {name} ({source})"

        if kind == CLOCK_GATE:
            inputs = connections["ENA"] + connections["SE"] + connections["CLK"]
            return [(item, cycle) for item in inputs if isinstance(item, int) and
                    self.unknown(item, cycle)] + \
                   [("x", cycle) for item in inputs if item in ("x", "z")], None

        if kind in STEERING:
            select = connections["S"][0]
            select_value = self.value(select, cycle)
            if select_value == "0":
                picked = [connections["A"][index]]
            elif select_value == "1":
                picked = [connections["B"][index]]
            else:
                # An unknown select explains the output by itself, and the
                # data inputs are left out to avoid blaming the idle side.
                picked = [select]
        elif kind in BITWISE:
            picked = [self.port_bit(cell, input_port, index)
                      for input_port in ("A", "B") if input_port in connections]
        else:
            picked = [item for input_port, bits in connections.items()
                      if cell["port_directions"].get(input_port) == "input" for item in bits]

        unknown = []
        for item in picked:
            if isinstance(item, str):
                if item in "xz":
                    return [], f"constant x in {kind} ({source})"
            elif self.unknown(item, cycle):
                unknown.append((item, cycle))
        if not unknown:
            return [], f"{kind} gives x from known inputs ({source})"
        return unknown, None

    def trace(self, start_bit, cycle, limit):
        parent = {(start_bit, cycle): None}
        queue = collections.deque([(start_bit, cycle)])
        roots = collections.OrderedDict()
        visited = 0
        while queue and visited < limit:
            node = queue.popleft()
            visited += 1
            inputs, root = self.causes(*node)
            if root is not None:
                roots.setdefault(root, node)
                continue
            for item in inputs:
                if item not in parent:
                    parent[item] = node
                    queue.append(item)
        return roots, parent, visited, bool(queue)

    def path(self, parent, node):
        steps = []
        while node is not None:
            bit, cycle = node
            if not isinstance(bit, str) and bit in self.netlist.driver:
                name, _, _ = self.netlist.driver[bit]
                kind = self.netlist.cells[name]["type"]
                if kind == "$dff" or kind in MACROS:
                    step = f"{self.netlist.label(bit)} after edge {cycle}"
                    if not steps or steps[-1] != step:
                        steps.append(step)
            node = parent[node]
        return list(reversed(steps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--output", required=True, help="slice port")
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--edge", type=int, required=True)
    parser.add_argument("--half-period", type=int, default=588)
    parser.add_argument("--scope", default="llc_slice_reset_tb.dut")
    parser.add_argument("--limit", type=int, default=400000)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, "llc_slice")
    waves = Waves(arguments.vcd, arguments.scope)
    tracer = Tracer(netlist, waves, arguments.half_period)

    port = netlist.ports.get(arguments.output)
    if port is None:
        print(f"TRACE ERROR no port {arguments.output}")
        return 2
    if not 0 <= arguments.bit < len(port["bits"]):
        print(f"TRACE ERROR {arguments.output} has no bit {arguments.bit}")
        return 2
    start = port["bits"][arguments.bit]
    if not tracer.unknown(start, arguments.edge):
        print(f"TRACE ERROR {arguments.output}[{arguments.bit}] is known after edge {arguments.edge}")
        return 2

    roots, parent, visited, cut = tracer.trace(start, arguments.edge, arguments.limit)
    print(f"TRACE {arguments.output}[{arguments.bit}] after edge {arguments.edge}: {visited} nets visited"
          + (", search cut at the limit" if cut else ""))
    for root, node in roots.items():
        print(f"SOURCE {root}: {netlist.label(node[0]) if isinstance(node[0], int) else node[0]}"
              f" after edge {node[1]}")
    if roots:
        first = next(iter(roots.values()))
        print("PATH " + " <- ".join(tracer.path(parent, first)))
    else:
        print("TRACE ERROR no source found")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
