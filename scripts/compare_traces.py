#!/usr/bin/env python3
"""Compare the port traces of two VCD files of llc_slice, cycle by cycle."""

import argparse
import sys


def read_vcd(path, scope):
    """Return {name: [(time, value)]} for the signals declared in scope."""
    codes = {}
    changes = {}
    stack = []
    time = 0
    with open(path) as handle:
        tokens = iter(handle.read().split())
    for token in tokens:
        if token == "$scope":
            next(tokens)
            stack.append(next(tokens))
            next(tokens)
        elif token == "$upscope":
            stack.pop()
            next(tokens)
        elif token == "$var":
            next(tokens)
            next(tokens)
            code = next(tokens)
            name = next(tokens)
            rest = next(tokens)
            while rest != "$end":
                rest = next(tokens)
            if ".".join(stack).endswith(scope):
                codes.setdefault(code, []).append(name)
                changes.setdefault(name, [])
        elif token.startswith("#"):
            time = int(token[1:])
        elif token[0] in "bBrR":
            value = token[1:]
            code = next(tokens)
            for name in codes.get(code, []):
                changes[name].append((time, value))
        elif token[0] in "01xXzZ" and len(token) > 1:
            for name in codes.get(token[1:], []):
                changes[name].append((time, token[0]))
    return changes


def sample(changes, clock):
    edges = [t for t, v in changes[clock] if v == "1"]
    table = {}
    for name, events in changes.items():
        values = []
        index = 0
        current = "x"
        for edge in edges:
            while index < len(events) and events[index][0] < edge:
                current = events[index][1]
                index += 1
            values.append(current.lstrip("0") or "0")
        table[name] = values
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    reference = read_vcd(args.reference, args.scope)
    candidate = read_vcd(args.candidate, args.scope)
    if not reference or args.clock not in reference:
        sys.exit(f"FAIL no ports of {args.scope} or no {args.clock} in {args.reference}")
    if set(reference) != set(candidate):
        sys.exit(f"FAIL port lists differ: {sorted(set(reference) ^ set(candidate))}")

    left = sample(reference, args.clock)
    right = sample(candidate, args.clock)
    cycles = len(left[args.clock])
    if cycles != len(right[args.clock]) or cycles == 0:
        sys.exit(f"FAIL cycle counts differ or are zero: {cycles} and {len(right[args.clock])}")
    for cycle in range(cycles):
        for name in sorted(left):
            if left[name][cycle] != right[name][cycle]:
                sys.exit(f"FAIL cycle {cycle}: {name} is {left[name][cycle]} in the reference and {right[name][cycle]} now")
    print(f"PASS {len(left)} ports identical over {cycles} cycles")


if __name__ == "__main__":
    main()
