#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

BANK_CHAINS = 56
SLICE_CHAINS = 36
BANKS = 8
LONGEST = 300


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}  # pin -> (direction, function)
        self.state = None  # (variable, inverse variable, clocked_on, next_state)
        self.gating = None


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    position = text.index("{", start)
    while True:
        match = BRACE.search(text, position)
        if match is None:
            raise ValueError("unbalanced braces after offset %d" % start)
        depth += 1 if match.group() == "{" else -1
        position = match.end()
        if depth == 0:
            return position


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in header.finditer(text):
            name = match.group(1)
            if name not in wanted:
                continue
            body = text[match.start():block_end(text, match.start())]
            cells[name] = parse_cell(name, body)
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
    if gating:
        cell.gating = gating.group(1)
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = body[match.start():block_end(body, match.start())]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        cell.pins[match.group(1)] = (direction.group(1) if direction else None,
                                     function.group(1) if function else None)
    state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if state:
        state_body = body[state.start():block_end(body, state.start())]
        clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", state_body)
        next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", state_body)
        cell.state = (state.group(1), state.group(2),
                      clocked_on.group(1) if clocked_on else None,
                      next_state.group(1) if next_state else None)
    return cell


# BOOLEAN FUNCTIONS
# Liberty operators: ! and a trailing ' for not, * & or a space for and,
# + | for or, ^ for exclusive or.
def evaluate(expression, values):
    tokens = re.findall(r"\w+|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value = parse_xor() or value
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value = value != parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            value = parse_not() and value
        return value

    def parse_not():
        if peek() == "!":
            take()
            return not parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value = not value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function %r" % expression)
            return value
        if token in ("0", "1"):
            return token == "1"
        if token not in values:
            raise ValueError("unknown name %s in function %r" % (token, expression))
        return values[token]

    result = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function %r" % expression)
    return result


def single_input_polarity(cell):
    """0 or 1 for a buffer or inverter of one input, None for any other cell."""
    inputs = [pin for pin, (direction, _) in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.state or cell.gating:
        return None
    function = cell.pins[outputs[0]][1]
    if function is None:
        return None
    high = evaluate(function, {inputs[0]: True})
    low = evaluate(function, {inputs[0]: False})
    if high and not low:
        return 0
    if low and not high:
        return 1
    return None


def scan_flop_polarity(cell):
    """Inversion from SI to the one output with SE high, or an error."""
    if cell.state is None or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    variable, inverse, clocked_on, next_state = cell.state
    outputs = [pin for pin, (direction, _) in cell.pins.items() if direction == "output"]
    if len(outputs) != 1 or clocked_on is None or next_state is None:
        raise ValueError("scan flop %s has no single output or no next state" % cell.name)
    polarity = set()
    for data in (False, True):
        for scan_in in (False, True):
            state = evaluate(next_state, {"D": data, "SI": scan_in, "SE": True})
            output = evaluate(cell.pins[outputs[0]][1], {variable: state, inverse: not state})
            polarity.add(0 if output == scan_in else 1)
    if len(polarity) != 1:
        raise ValueError("scan flop %s does not pass SI with SE high" % cell.name)
    return polarity.pop(), outputs[0]


# NETLIST
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S))", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (name, direction, bits)
        self.buses = {}
        self.instances = []  # (master, name, {pin: [net bits, most significant first]})
        self.aliases = []


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(("net", escaped[1:]))
        elif word:
            tokens.append(("word", word))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("number", number))
        elif symbol:
            tokens.append(("symbol", symbol))
    return tokens


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position][1] != symbol:
            raise ValueError("%s: expected %r, found %r" % (path, symbol, tokens[position][1]))
        position += 1

    def reference(module):
        nonlocal position
        kind, value = tokens[position]
        position += 1
        if kind == "const":
            width, literal = value.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[literal[0].lower()]
            bits = bin(int(literal[1:].replace("_", ""), radix))[2:].zfill(int(width))
            return ["1'b" + bit for bit in bits[-int(width):]]
        if kind == "symbol" and value == "{":
            bits = []
            while True:
                bits.extend(reference(module))
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind not in ("net", "word"):
            raise ValueError("%s: unexpected %r in a connection" % (path, value))
        if position < len(tokens) and tokens[position][1] == "[":
            position += 1
            index = int(tokens[position][1])
            position += 1
            expect("]")
            return ["%s[%d]" % (value, index)]
        if value in module.buses:
            high, low = module.buses[value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
        return [value]

    while position < len(tokens):
        if tokens[position] != ("word", "module"):
            raise ValueError("%s: expected module, found %r" % (path, tokens[position][1]))
        module = Module(tokens[position + 1][1])
        position += 2
        while tokens[position][1] != ";":
            position += 1
        position += 1
        directions = {}
        while tokens[position] != ("word", "endmodule"):
            kind, value = tokens[position]
            if value in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if tokens[position][1] == "[":
                    bus = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    if bus:
                        module.buses[name] = bus
                    if value != "wire":
                        directions[name] = (value, bus)
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                position += 1
                target = reference(module)
                expect("=")
                source = reference(module)
                expect(";")
                if len(target) != len(source):
                    raise ValueError("%s: assign of unequal widths" % path)
                module.aliases.extend(zip(target, source))
            else:
                master = value
                name = tokens[position + 1][1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    pins[pin] = reference(module) if tokens[position][1] != ")" else []
                    expect(")")
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
        for name, (direction, bus) in directions.items():
            if bus:
                high, low = bus
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                bits = [name]
            module.ports.append((name, direction, bits))
        modules[module.name] = module
    return modules


# CONNECTIVITY
class Connectivity:
    def __init__(self, module):
        self.parent = {}
        for target, source in module.aliases:
            self.join(target, source)
        self.loads = {}
        self.outputs = {}
        for index, (master, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for bit, net in enumerate(reversed(bits)):
                    self.loads.setdefault(self.root(net), []).append((index, pin, bit))
        for name, direction, bits in module.ports:
            if direction == "output":
                for net in bits:
                    self.outputs.setdefault(self.root(net), []).append(net)

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second


# TRACE
class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.net = Connectivity(module)
        self.kind = []
        for master, name, pins in module.instances:
            cell = cells.get(master)
            if master in blocks:
                self.kind.append(("block", blocks[master]))
            elif cell is None:
                self.kind.append(("other", None))
            elif scan_flop_polarity(cell) is not None:
                self.kind.append(("flop", scan_flop_polarity(cell)))
            elif single_input_polarity(cell) is not None:
                input_pin = [pin for pin, (direction, _) in cell.pins.items() if direction == "input"][0]
                output_pin = [pin for pin, (direction, _) in cell.pins.items() if direction == "output"][0]
                self.kind.append(("buffer", (single_input_polarity(cell), input_pin, output_pin)))
            else:
                self.kind.append(("other", None))
        self.flops = {index for index, (kind, _) in enumerate(self.kind) if kind == "flop"}
        self.on_chain = {}

    def output_net(self, index, pin, bit=0):
        bits = self.module.instances[index][2].get(pin, [])
        if bit >= len(bits):
            return None
        return self.net.root(list(reversed(bits))[bit])

    def sinks(self, start):
        found = []
        pending = [(self.net.root(start), 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            for port in self.net.outputs.get(net, []):
                if re.match(r"scan(_bank)?_out\[", port):
                    found.append(("port", port, inversion))
            for index, pin, bit in self.net.loads.get(net, []):
                kind, detail = self.kind[index]
                if kind == "buffer" and pin == detail[1]:
                    following = self.output_net(index, detail[2])
                    if following is not None:
                        pending.append((following, inversion ^ detail[0]))
                elif kind == "flop" and pin == "SI":
                    found.append(("flop", index, inversion))
                elif kind == "block" and pin == "scan_in":
                    found.append(("block", (index, bit), inversion))
        return found

    def describe(self, sink):
        kind, item, _ = sink
        if kind == "flop":
            return self.module.instances[item][1]
        if kind == "block":
            return "%s/scan_in[%d]" % (self.module.instances[item[0]][1], item[1])
        return item

    def walk(self, chain, start, end, block_pin=None):
        """Follow a chain from its input port to its output port.

        Returns (length, inversion, first flop, last flop, fault)."""
        flops = []
        inversion = 0
        net = start
        block_length = 0
        while True:
            reached = self.sinks(net)
            if len(reached) != 1:
                where = "after %d flops" % len(flops) if flops else "at its input"
                if not reached:
                    return self.result(flops, inversion, block_length, "%s reaches no scan load" % where)
                names = ", ".join(self.describe(sink) for sink in reached[:3])
                return self.result(flops, inversion, block_length, "%s forks to %d scan loads (%s)" % (where, len(reached), names))
            kind, item, path_inversion = reached[0]
            inversion ^= path_inversion
            if kind == "port":
                if item != end:
                    return self.result(flops, inversion, block_length, "ends on %s instead of %s" % (item, end))
                if block_pin is not None and block_length == 0:
                    return self.result(flops, inversion, block_length, "reaches %s without passing %s" % (end, block_pin[2]))
                return self.result(flops, inversion, block_length, None)
            if kind == "block":
                index, bit = item
                instance = self.module.instances[index][1]
                if block_pin is None:
                    return self.result(flops, inversion, block_length, "crosses into %s/scan_in[%d]" % (instance, bit))
                if (instance, bit) != block_pin[:2] or block_length:
                    return self.result(flops, inversion, block_length, "reaches %s/scan_in[%d] instead of %s" % (instance, bit, block_pin[2]))
                table = self.kind[index][1]
                length, block_inversion, fault = table[bit]
                if fault:
                    return self.result(flops, inversion, block_length, "inside %s: %s" % (instance, fault))
                block_length = length
                inversion ^= block_inversion
                net = self.output_net(index, "scan_out", bit)
                if net is None:
                    return self.result(flops, inversion, block_length, "%s/scan_out[%d] is not connected" % (instance, bit))
                continue
            if block_pin is not None:
                return self.result(flops, inversion, block_length, "passes the top's flop %s" % self.module.instances[item][1])
            if item in self.on_chain:
                return self.result(flops, inversion, block_length, "reaches %s, already on %s" % (self.module.instances[item][1], self.on_chain[item]))
            self.on_chain[item] = chain
            flops.append(item)
            polarity, output = self.kind[item][1]
            inversion ^= polarity
            net = self.output_net(item, output)
            if net is None:
                return self.result(flops, inversion, block_length, "stops at %s, whose %s is open" % (self.module.instances[item][1], output))

    def result(self, flops, inversion, block_length, fault):
        names = [self.module.instances[index][1] for index in flops]
        return (len(flops) + block_length, inversion, names[0] if names else "", names[-1] if names else "", fault, names)


def port_bits(module, name):
    for port, direction, bits in module.ports:
        if port == name:
            return bits
    return []


def trace_bank(module, cells):
    level = Level(module, cells, {})
    inputs = port_bits(module, "scan_in")
    outputs = set(port_bits(module, "scan_out"))
    chains = []
    for chain in range(BANK_CHAINS):
        name = "scan_in[%d]" % chain
        if name not in inputs or "scan_out[%d]" % chain not in outputs:
            chains.append((name, 0, 0, "", "", "has no port pair", []))
            continue
        chains.append((name,) + level.walk(name, name, "scan_out[%d]" % chain))
    return level, chains


def trace_slice(module, cells, bank_chains):
    table = [(length, inversion, fault) for _, length, inversion, _, _, fault, _ in bank_chains]
    level = Level(module, cells, {"llc_bank": table})
    chains = []
    for chain in range(SLICE_CHAINS):
        name = "scan_in[%d]" % chain
        chains.append((name,) + level.walk(name, name, "scan_out[%d]" % chain))
    for bank in range(BANKS):
        for chain in range(BANK_CHAINS):
            bit = BANK_CHAINS * bank + chain
            name = "scan_bank_in[%d]" % bit
            label = "u_bank_%d chain %d (%s)" % (bank, chain, name)
            walked = level.walk(label, name, "scan_bank_out[%d]" % bit,
                                block_pin=("u_bank_%d" % bank, chain, "u_bank_%d/scan_in[%d]" % (bank, chain)))
            chains.append((label,) + walked)
    return level, chains


# MODELS
def kit_models(path):
    with open(path) as handle:
        return set(re.findall(r"^module\s+(\w+)\s*\(", handle.read(), re.M))


def physical_only(lef_paths):
    cells = set()
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.M | re.S)
            if not [pin for pin, body in pins if not re.search(r"\bUSE\s+(POWER|GROUND)\b", body)]:
                cells.add(match.group(1))
    return cells


def write_cell_models(path, masters, cells, kit, macros, physical, blocks):
    lines = []
    missing = []
    for master in sorted(masters):
        cell = cells.get(master)
        if master in blocks or master in kit or master in macros:
            continue
        if cell is not None and cell.gating == "latch_posedge_precontrol" \
                and set(cell.pins) >= {"CLK", "ENA", "SE", "GCLK"}:
            lines += ["module %s (input CLK, input ENA, input SE, output GCLK);" % master,
                      "  asap7_icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        elif master in physical:
            lines += ["module %s ();" % master, "endmodule", ""]
        else:
            missing.append(master)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return missing


# REPORT
def report(level_name, level, chains, out):
    faults = [(chain[0], chain[5]) for chain in chains if chain[5]]
    lengths = [chain[1] for chain in chains if not chain[5]]
    with open(os.path.join(out, "chains.hex"), "w") as handle:
        for name, length, inversion, _, _, fault, _ in chains:
            handle.write("%05x\n" % ((0 if fault else 1 << 17) | (inversion << 16) | min(length, 0xFFFF)))
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for name, length, inversion, first, last, fault, _ in chains:
            handle.write("%-44s %4d %-13s %-60s %-60s %s\n" % (
                name, length, "inverting" if inversion else "non-inverting", first or "-", last or "-", fault or "ok"))
    with open(os.path.join(out, "chain_order.txt"), "w") as handle:
        for chain in chains:
            handle.write("%s\n" % chain[0])
            for position, flop in enumerate(chain[6]):
                handle.write("  %4d %s\n" % (position, flop))

    long_chains = [(chain[0], chain[1]) for chain in chains if not chain[5] and chain[1] > LONGEST]
    for name, length in long_chains:
        faults.append((name, "has %d flops, more than %d" % (length, LONGEST)))
    empty = [chain[0] for chain in chains if not chain[5] and chain[1] == 0]
    for name in empty:
        faults.append((name, "has no flops"))
    stranded = len(level.flops) - len(set(level.on_chain) & level.flops)

    print("%s: %d chains traced, %d scan flops on chains, %d scan flops on no chain" % (
        level_name, len(chains) - len([f for f in chains if f[5]]), len(level.on_chain), stranded))
    if lengths:
        print("%s: chain length %d to %d flops, %d inverting, %d non-inverting" % (
            level_name, min(lengths), max(lengths),
            sum(1 for chain in chains if not chain[5] and chain[2]),
            sum(1 for chain in chains if not chain[5] and not chain[2])))
    for name, fault in faults:
        print("%s: FAIL chain %s %s" % (level_name, name, fault))
    if stranded:
        print("%s: FAIL %d scan flops are on no chain" % (level_name, stranded))
    return len(faults) + (1 if stranded else 0)


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains of the bank and slice netlists")
    parser.add_argument("--level", choices=("llc_bank", "llc_slice"), required=True)
    parser.add_argument("--bank", required=True, help="bank netlist")
    parser.add_argument("--slice", help="slice netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kit-models", required=True, help="cell models written by yosys from the liberty")
    parser.add_argument("--macros", required=True, help="directory of the SRAM macro models")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlists = [arguments.bank] + ([arguments.slice] if arguments.level == "llc_slice" else [])
    modules = {}
    for path in netlists:
        parsed = parse_netlist(path)
        if arguments.level == "llc_slice" and path == arguments.slice:
            parsed.pop("llc_bank", None)
        modules.update(parsed)
    for name in ("llc_bank",) + (("llc_slice",) if arguments.level == "llc_slice" else ()):
        if name not in modules:
            print("%s: FAIL no module %s in the netlists" % (arguments.level, name))
            return 1

    masters = {master for module in modules.values() for master, _, _ in module.instances}
    cells = read_liberty(arguments.liberty, masters)
    macros = {name[:-3] for name in os.listdir(arguments.macros) if name.endswith(".sv")}
    missing = write_cell_models(os.path.join(arguments.out, "cells.v"), masters, cells,
                                kit_models(arguments.kit_models), macros,
                                physical_only(arguments.lef), {"llc_bank"})
    failures = 0
    for master in missing:
        print("%s: FAIL no simulation model for %s" % (arguments.level, master))
        failures += 1

    bank_level, bank_chains = trace_bank(modules["llc_bank"], cells)
    if arguments.level == "llc_bank":
        failures += report("llc_bank", bank_level, bank_chains, arguments.out)
    else:
        stranded = len(bank_level.flops) - len(set(bank_level.on_chain) & bank_level.flops)
        if stranded:
            print("llc_slice: FAIL %d scan flops of llc_bank are on no chain" % stranded)
            failures += 1
        slice_level, slice_chains = trace_slice(modules["llc_slice"], cells, bank_chains)
        failures += report("llc_slice", slice_level, slice_chains, arguments.out)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
