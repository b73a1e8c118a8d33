#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py : scan chain lengths and inversions from netlists
# ==========================================================================
import argparse
import json
import re
import sys

FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB\d)")
# Repair also drives long scan nets with the kit's clock inverters.
INVERTER = re.compile(r"^(INV|CKINVDC)")
PORT = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)


def fail(message):
    print(f"FAIL scan-sim: {message}")
    sys.exit(1)


def name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def split_top(text, separator):
    """Split at separators outside parentheses and braces, keeping escaped names whole."""
    parts, depth, start, index = [], 0, 0, 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def bits(expression, widths):
    """Net names of an expression, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1], ","):
            result.extend(bits(part, widths))
        return result
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expression):
        return [f"const:{expression}"]
    base = name(expression)
    if base in widths:
        high, low = widths[base]
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    return [base]


def parse(path):
    """{module: {"ports": {port: (direction, width)}, "cells": [(type, name, {pin: [bits]})], "assigns": [...]}}"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module, body = match.group(1), match.group(3)
        ports, widths, cells, assigns = {}, {}, [], []
        for statement in split_top(body, ";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = PORT.match(statement)
            if declared:
                direction, _, high, low, names = declared.groups()
                for port in split_top(names, ","):
                    port = name(port)
                    if high is not None:
                        widths[port] = (int(high), int(low))
                    ports[port] = (direction, widths.get(port))
                continue
            if statement.startswith("wire"):
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                assigns.append((bits(left, widths), bits(right, widths)))
                continue
            cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                fail(f"{path}: statement not understood in {module}: {statement[:80]}")
            kind, instance, connections = cell.group(1), name(cell.group(2)), cell.group(3)
            pins = {}
            for connection in split_top(connections, ","):
                connection = connection.strip()
                if not connection:
                    continue
                pin = re.match(r"^\.(\\\S+|\w+)\s*\((.*)\)$", connection, re.S)
                if not pin:
                    fail(f"{path}: connection not understood on {instance}: {connection[:80]}")
                pins[name(pin.group(1))] = pin.group(2)
            cells.append((kind, instance, pins))
        modules[module] = {"ports": ports, "widths": widths, "cells": cells, "assigns": assigns}
    if not modules:
        fail(f"{path}: no module found")
    return modules


def trace(modules, module, chains_below):
    """[(length, inversions, path)] of every chain of a module, from scan_in[i] to scan_out[i]."""
    design = modules[module]
    widths = design["widths"]
    sinks = {}

    def attach(net, entry):
        sinks.setdefault(net, []).append(entry)

    blocks = {}
    for kind, instance, pins in design["cells"]:
        if kind in chains_below:
            sub = modules[kind]["widths"]
            expanded = {pin: bits(expression, widths) for pin, expression in pins.items()}
            if "scan_in" not in expanded or "scan_out" not in expanded:
                fail(f"{instance} has no scan ports")
            high, low = sub["scan_in"]
            for position, net in enumerate(expanded["scan_in"]):
                attach(net, ("block", instance, kind, high - position, expanded["scan_out"]))
            continue
        for pin, expression in pins.items():
            nets = bits(expression, widths)
            if len(nets) != 1:
                continue
            if FLOP.match(kind) and pin == "SI":
                attach(nets[0], ("flop", instance, bits(pins.get("QN", ""), widths)[0] if "QN" in pins else None))
            elif (REPEATER.match(kind) or INVERTER.match(kind)) and pin == "A":
                output = pins.get("Y")
                attach(nets[0], ("repeater", instance, bits(output, widths)[0] if output else None,
                                 1 if INVERTER.match(kind) else 0))
    for left, right in design["assigns"]:
        for target, source in zip(left, right):
            attach(source, ("repeater", "assign", target, 0))

    high, low = widths.get("scan_out", (None, None))
    if high is None:
        fail(f"{module} has no scan_out bus")
    count = abs(high - low) + 1
    chains = []
    for index in range(count):
        net = f"scan_in[{index}]"
        goal = f"scan_out[{index}]"
        length, inversions, path, seen = 0, 0, [], set()
        while net != goal:
            # Search through repeaters for the next scan input; functional
            # buffers on the same net lead to no scan input and drop out.
            found, todo, visited = [], [(net, 0)], set()
            while todo:
                current, flips = todo.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == goal:
                    found.append(("goal", current, flips))
                for step in sinks.get(current, []):
                    if step[0] == "repeater":
                        if step[2] is not None:
                            todo.append((step[2], flips + step[3]))
                    else:
                        found.append((step, current, flips))
            if len(found) != 1:
                fail(f"{module} chain {index}: net {net} reaches {len(found)} scan inputs")
            step, _, flips = found[0]
            inversions += flips
            if step == "goal":
                break
            if step[1] in seen:
                fail(f"{module} chain {index}: loop at {step[1]}")
            seen.add(step[1])
            if step[0] == "flop":
                length += 1
                inversions += 1
                net = step[2]
            else:
                _, instance, kind, bit, outputs = step
                below = chains_below[kind]["chains"][bit]
                length += below["length"]
                inversions += below["inversions"]
                path.append(f"{instance}:{bit}")
                out_high, out_low = modules[kind]["widths"]["scan_out"]
                net = outputs[out_high - bit]
            if net is None:
                fail(f"{module} chain {index}: a step has no output")
        chains.append({"chain": index, "length": length, "inversions": inversions, "through": path})
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="MODULE=FILE")
    parser.add_argument("--order", required=True, help="modules, lowest level first")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    modules = {}
    for entry in options.netlist:
        module, path = entry.split("=", 1)
        parsed = parse(path)
        if module not in parsed:
            fail(f"{path} does not define {module}")
        modules.update(parsed)

    result = {}
    for module in options.order.split(","):
        chains = trace(modules, module, result)
        ports = {port: [direction, abs(width[0] - width[1]) + 1 if width else 1]
                 for port, (direction, width) in modules[module]["ports"].items()}
        result[module] = {"chains": chains, "ports": ports}
        for chain in chains:
            through = " through " + " ".join(chain["through"]) if chain["through"] else ""
            print(f"{module} chain {chain['chain']}: {chain['length']} flops, "
                  f"{chain['inversions']} inversions{through}")
    with open(options.out, "w") as handle:
        json.dump(result, handle, indent=1)


if __name__ == "__main__":
    main()
