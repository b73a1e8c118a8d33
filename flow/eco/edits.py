#!/usr/bin/env python3
# ==========================================================================
# edits.py : functional patch from the new netlist onto the routed one
# ==========================================================================
"""Finds the endpoints whose function differs between the resynthesized
netlist and the routed one, and writes the cells, nets and reconnections
that give the routed netlist the new functions. Every function that the
routed netlist already computes, buffered, resized or remapped, is reused,
so only the logic of the change is added."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as signatures  # noqa: E402
from netlist import (Cones, Netlist, NetlistView, PatchView, Simulation, base_of,  # noqa: E402
                     kind_of, kit_lefs, kit_liberty, lef_directions, liberty_functions,
                     register_key)

INVERTER = "INVx1_ASAP7_75t_R"


def endpoints(netlist):
    """Register and clock gate inputs, macro inputs and output ports. Clock
    pins and the scan pins are not compared; scan is checked on its own."""
    result = []
    for name in sorted(netlist.cells):
        cell_type, pins = netlist.cells[name]
        if kind_of(cell_type) not in ("register", "macro"):
            continue
        for pin in sorted(pins):
            if netlist.direction(cell_type, pin) == "OUTPUT":
                continue
            if pin in ("CLK", "clk", "SI", "SE"):
                continue
            result.append((name, pin))
    for port, kind in sorted(netlist.ports.items()):
        if kind == "output" and not port.startswith("scan_out"):
            result.append(("PORT", port))
    return result


def endpoint_net(netlist, endpoint):
    name, pin = endpoint
    if name == "PORT":
        return netlist.canonical(pin)
    cell = netlist.cells.get(name)
    return cell[1].get(pin) if cell else None


def spare_plan(path):
    """Cell of each spare role in the plan, the tie aside."""
    roles = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] == "cell" and words[1] != "tie":
                roles[words[1]] = words[2]
    if "inverter" not in roles or "flop" not in roles:
        raise SystemExit("edits: %s names no inverter or flop role" % path)
    return roles


def scan_twin(cell_type):
    if base_of(cell_type).startswith("DFFHQN"):
        return cell_type.replace("DFFHQN", "SDFH", 1)
    return cell_type


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or block")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="edits as JSON")
    parser.add_argument("--tcl", required=True, help="edits as Tcl lists for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares", help="spare plan; new cells are then drawn from its cell types alone")
    parser.add_argument("--patterns", type=int, default=512, help="random patterns for each net")
    parser.add_argument("--trust-patterns", action="store_true",
                        help="reuse a net on equal random patterns alone, as release 1.5's first metal ECO did; "
                             "for the test that the final check refuses such a patch")
    arguments = parser.parse_args()
    signatures.set_patterns(arguments.patterns)
    full = signatures.ALL

    inverter = INVERTER
    spare_types = None
    roles = {}
    if arguments.spares:
        roles = spare_plan(arguments.spares)
        inverter = roles["inverter"]
        spare_types = set(roles.values())

    flow_home = os.environ["FLOW_HOME"]
    directions = lef_directions(kit_lefs(flow_home, arguments.lef))
    functions = liberty_functions(kit_liberty(flow_home))
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    new_values = Simulation(new, functions)
    routed_values = Simulation(routed, functions)
    cones = Cones(functions)
    new_view = NetlistView(new)
    patch_view = PatchView(routed)

    # ----------------------------------------------------------------------
    # Functions of the routed netlist
    # ----------------------------------------------------------------------
    # The source of a function is preferred to its buffered copies, and a
    # port's first buffer to the port itself.
    def depth(net):
        steps = 0
        while True:
            source = routed.driver.get(net)
            if source is None or source[0] == "PORT":
                return steps if steps else 1000
            cell_type, pins = routed.cells[source[0]]
            if kind_of(cell_type) != "buffer":
                return steps
            net = [pins[pin] for pin in sorted(pins) if routed.direction(cell_type, pin) != "OUTPUT"][0]
            steps += 1

    # Every net of a function is kept, best first: random patterns choose
    # the candidates, and a candidate stands for a net of the new netlist
    # only where cones.same accepts it.
    ranked = {}
    for net in sorted(set(routed.driver)):
        ranked.setdefault(routed_values.of(net), []).append((depth(net), net))
    candidates = {value: [net for _, net in sorted(entries)] for value, entries in ranked.items()}
    for constant in (0, full):
        candidates.pop(constant, None)
    available = {value: nets[0] for value, nets in candidates.items()}

    # Nets of the new netlist that the patch computes, by name
    made = {}

    def offer(value, net):
        candidates.setdefault(value, []).insert(0, net)
        available.setdefault(value, net)

    # ----------------------------------------------------------------------
    # Registers
    # ----------------------------------------------------------------------
    # Registers pair by name without the cell kind that synthesis appends
    def sequential(netlist):
        return {register_key(name): name for name, (cell_type, _) in netlist.cells.items()
                if kind_of(cell_type) in ("register", "macro")}

    new_names = sequential(new)
    routed_names = sequential(routed)
    added = sorted(new_names[key] for key in set(new_names) - set(routed_names))
    removed = sorted(routed_names[key] for key in set(routed_names) - set(new_names))
    if spare_types:
        removed = [name for name in removed if not name.startswith("spare_")]

    # ----------------------------------------------------------------------
    # Changed endpoints
    # ----------------------------------------------------------------------
    def routed_endpoint(endpoint):
        name, pin = endpoint
        if name == "PORT":
            return endpoint
        return (routed_names.get(register_key(name), name), pin)

    changed = []
    for endpoint in endpoints(new):
        net = endpoint_net(new, endpoint)
        before = endpoint_net(routed, routed_endpoint(endpoint))
        if net is None:
            continue
        if before is None or new_values.of(net) != routed_values.of(before):
            changed.append(endpoint)

    # ----------------------------------------------------------------------
    # Cones
    # ----------------------------------------------------------------------
    cells = []
    nets = []
    copied = set()
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return "%s%s_%d" % (arguments.prefix, kind, counter[0])

    outputs = []
    for name in added:
        cell_type, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if new.direction(cell_type, pin) == "OUTPUT":
                value = new_values.of(net)
                outputs.append(value)
                target = fresh("net")
                nets.append(target)
                patch_view.add_leaf(target, name, pin)
                made[net] = target
                offer(value, target)

    def accept(net, physical, invert=False):
        if arguments.trust_patterns:
            return True
        return cones.same(new_view, net, patch_view, physical, invert)

    def matching(net, value, invert=False):
        for candidate in candidates.get(value, ()):
            if accept(net, candidate, invert):
                return candidate
        return None

    def lookup(net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in made:
            return made[net]
        value = new_values.of(net)
        if value in (0, full):
            return None
        found = matching(net, value)
        if found is not None:
            made[net] = found
        return found

    def resolve(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if lookup(current) is not None:
                pending.pop()
                continue
            value = new_values.of(current)
            complement = full ^ value
            opposite = matching(current, complement, invert=True) if value not in (0, full) else None
            if opposite is not None:
                pending.pop()
                target = fresh("net")
                nets.append(target)
                cells.append({"name": fresh("cell"), "type": inverter,
                              "pins": {"A": opposite, "Y": target}, "from": "complement"})
                patch_view.add_gate(target, inverter, "Y", {"A": opposite})
                made[current] = target
                offer(value, target)
                continue
            source = new.driver.get(current)
            if source is None or source[0] == "PORT":
                raise SystemExit("edits: %s has no counterpart in the routed netlist" % current)
            instance, pin = source
            cell_type, pins = new.cells[instance]
            if kind_of(cell_type) in ("register", "macro", "tie") or (spare_types and kind_of(cell_type) == "buffer"):
                raise SystemExit("edits: %s of %s (%s) is not in the routed netlist" % (current, instance, cell_type))
            inputs = [pins[name] for name in sorted(pins) if new.direction(cell_type, name) != "OUTPUT"]
            missing = [item for item in inputs if lookup(item) is None]
            if missing:
                pending.extend(missing)
                continue
            pending.pop()
            if instance in copied:
                continue
            copied.add(instance)
            connections = {}
            outputs_of_cell = []
            for name in sorted(pins):
                if new.direction(cell_type, name) == "OUTPUT":
                    target = fresh("net")
                    nets.append(target)
                    connections[name] = target
                    outputs_of_cell.append((name, target))
                else:
                    connections[name] = lookup(pins[name])
            inputs_of_cell = {name: net for name, net in connections.items()
                              if new.direction(cell_type, name) != "OUTPUT"}
            for name, target in outputs_of_cell:
                patch_view.add_gate(target, cell_type, name, inputs_of_cell)
                made[pins[name]] = target
                offer(new_values.of(pins[name]), target)
            cells.append({"name": fresh("cell"), "type": cell_type, "pins": connections, "from": instance})
        return lookup(net)

    # ----------------------------------------------------------------------
    # Shortcuts for spares
    # ----------------------------------------------------------------------
    # An endpoint that only gains ones, under a new register's output X,
    # takes old | (A & X) or old | (A1 & A2 & X), with A, A1 and A2 literals
    # of nets that the routed netlist has. Such a patch is two or three
    # spares, where the copied cone can be tens.
    def add_cell(cell_type, pins, origin):
        target = fresh("net")
        nets.append(target)
        cells.append({"name": fresh("cell"), "type": cell_type, "pins": dict(pins, Y=target), "from": origin})
        patch_view.add_gate(target, cell_type, "Y", pins)
        return target

    def literal(value):
        if value in available:
            return available[value]
        if (full ^ value) in available:
            available[value] = add_cell(inverter, {"A": available[full ^ value]}, "complement")
            return available[value]
        return None

    def conjunction(first, second):
        if (full ^ first) in available and (full ^ second) in available:
            return add_cell(roles["nor"], {"A": literal(full ^ first), "B": literal(full ^ second)}, "shortcut")
        inverse = add_cell(roles["nand"], {"A": literal(first), "B": literal(second)}, "shortcut")
        return add_cell(inverter, {"A": inverse}, "shortcut")

    rejected = []

    def shortcut(net, old):
        """A shortcut is built from literals chosen by random patterns, so
        it stays only where cones.same accepts it for the endpoint."""
        saved = (len(cells), len(nets), dict(available))
        target = shortcut_by_patterns(net, old)
        if target is not None and accept(net, target):
            return target
        if target is not None:
            rejected.append(net)
        del cells[saved[0]:]
        del nets[saved[1]:]
        available.clear()
        available.update(saved[2])
        return None

    def shortcut_by_patterns(net, old):
        value = new_values.of(net)
        base = routed_values.of(old)
        if base & ~value:
            return None
        for output in outputs:
            for term in (output, full ^ output):
                if value & ~base & ~term:
                    continue
                mask = term & ~base
                wanted = value & mask
                options = []
                for known in list(available):
                    for option in (known, full ^ known):
                        if not wanted & ~option and option not in (0, full):
                            options.append(((option & mask).bit_count(), available[known], option))
                options.sort(key=lambda item: (item[0], item[1]))
                for _, _, option in options:
                    if option & mask == wanted:
                        return add_cell(roles["andor"], {"A1": literal(option), "A2": literal(term), "B": old}, "shortcut")
                nearest = options[:400]
                for index, (_, _, first) in enumerate(nearest):
                    for _, _, second in nearest[index + 1:]:
                        if first & second & mask == wanted:
                            both = conjunction(second, term)
                            return add_cell(roles["andor"], {"A1": literal(first), "A2": both, "B": old}, "shortcut")
        return None

    # ----------------------------------------------------------------------
    # Patches at the endpoint's own driver
    # ----------------------------------------------------------------------
    # Where the routed endpoint's driver drives it alone and would compute
    # the new function with one input taken from a net of the new cone,
    # that input is reconnected and the driver stays. The endpoint then
    # keeps the driver's place and the repaired timing of its other
    # inputs: a spare copy of the driver is faster than the placed one and
    # lost the hold that repair had built into the endpoint's other paths.
    def cone_nets(net):
        seen = []
        pending = [net]
        known = set()
        while pending:
            current = pending.pop(0)
            if current in known or current in ("1'b0", "1'b1"):
                continue
            known.add(current)
            seen.append(current)
            source = new.driver.get(current)
            if source is None or source[0] == "PORT":
                continue
            cell_type, pins = new.cells[source[0]]
            if kind_of(cell_type) in ("register", "macro", "tie"):
                continue
            pending.extend(pins[item] for item in sorted(pins) if new.direction(cell_type, item) != "OUTPUT")
        return seen

    at_driver = []

    def driver_patch(net, old):
        source = routed.driver.get(old)
        if source is None or source[0] == "PORT" or len(routed.loads.get(old, [])) != 1:
            return None
        instance, output = source
        cell_type, pins = routed.cells[instance]
        if kind_of(cell_type) not in ("logic", "inverter"):
            return None
        expression = functions.get(cell_type, {}).get(output)
        if expression is None:
            return None
        inputs = {item: pins[item] for item in pins if routed.direction(cell_type, item) != "OUTPUT"}
        wanted_value = new_values.of(net)
        # Pins on one net move together
        for shared in sorted(set(inputs.values())):
            group = sorted(item for item in inputs if inputs[item] == shared)
            values = {item: routed_values.of(inputs[item]) for item in inputs}
            values.update(ALL=full, ZERO=0)
            values.update({item: 0 for item in group})
            low = eval(expression, {}, values) & full
            values.update({item: full for item in group})
            high = eval(expression, {}, values) & full
            care = low ^ high
            if ~care & (low ^ wanted_value) & full:
                continue
            goal = ~(wanted_value ^ high) & care & full
            for candidate in cone_nets(net)[1:]:
                value = new_values.of(candidate)
                if value & care != goal:
                    continue
                saved = (len(cells), len(nets), dict(available), dict(made), set(copied),
                         {value: list(entries) for value, entries in candidates.items()})
                try:
                    physical = resolve(candidate)
                except SystemExit:
                    physical = None
                trial = dict(inputs)
                trial.update({item: physical for item in group})
                virtual = fresh("check")
                patch_view.add_gate(virtual, cell_type, output, trial)
                if physical is not None and accept(net, virtual):
                    at_driver.extend((instance, item) for item in group)
                    return [{"instance": instance, "pin": item, "net": physical, "check": virtual} for item in group]
                del cells[saved[0]:]
                del nets[saved[1]:]
                available.clear()
                available.update(saved[2])
                made.clear()
                made.update(saved[3])
                copied.clear()
                copied.update(saved[4])
                candidates.clear()
                candidates.update(saved[5])
        return None

    reconnect = []
    for endpoint in changed:
        name, pin = endpoint
        if name == "PORT":
            raise SystemExit("edits: output port %s changed, which the frozen top cannot take" % pin)
        target = None
        if spare_types and name not in added:
            patch = driver_patch(endpoint_net(new, endpoint), endpoint_net(routed, routed_endpoint(endpoint)))
            if patch is not None:
                reconnect.extend(dict(item, endpoint="%s/%s" % endpoint) for item in patch)
                continue
            target = shortcut(endpoint_net(new, endpoint), endpoint_net(routed, routed_endpoint(endpoint)))
        if target is None:
            target = resolve(endpoint_net(new, endpoint))
        if name not in added:
            reconnect.append({"instance": routed_endpoint(endpoint)[0], "pin": pin, "net": target,
                              "endpoint": "%s/%s" % endpoint})

    registers = []
    for name in added:
        cell_type, pins = new.cells[name]
        connections = {pin: resolve(net) for pin, net in sorted(pins.items()) if pin not in ("CLK", "clk")}
        registers.append({"name": name, "type": cell_type if spare_types else scan_twin(cell_type), "pins": connections})

    # ----------------------------------------------------------------------
    # Check of the whole patch
    # ----------------------------------------------------------------------
    # Every changed endpoint and every input of a new register, as the
    # patched routed netlist drives it, against the new netlist
    wrong = []
    checks = []
    for item in reconnect:
        endpoint = next(point for point in changed if "%s/%s" % point == item["endpoint"])
        checks.append(("%s/%s" % endpoint, endpoint_net(new, endpoint), item.get("check", item["net"])))
    for register in registers:
        cell_type, pins = new.cells[register["name"]]
        for pin, net in sorted(register["pins"].items()):
            if new.direction(cell_type, pin) != "OUTPUT":
                checks.append(("%s/%s" % (register["name"], pin), pins[pin], net))
    for label, net, physical in checks:
        if net in ("1'b0", "1'b1") or physical in ("1'b0", "1'b1"):
            if net != physical:
                wrong.append(label)
            continue
        if not cones.same(new_view, net, patch_view, physical):
            wrong.append(label)

    # A spare ECO takes no cell that the plan does not hold
    if spare_types:
        foreign = sorted(set(cell["type"] for cell in cells + registers) - spare_types)
        if foreign:
            raise SystemExit("edits: %s not among the spare cells" % ", ".join(foreign))

    for item in reconnect:
        item.pop("check", None)
        item.pop("endpoint", None)
    result = {
        "changed_endpoints": ["%s/%s" % item for item in changed],
        "added_registers": registers,
        "removed_registers": removed,
        "cells": cells,
        "nets": nets,
        "reconnect": reconnect,
    }
    with open(arguments.out, "w") as stream:
        json.dump(result, stream, indent=1, sort_keys=True)

    def word(text):
        if any(character in text for character in "{}\\"):
            raise SystemExit("edits: name %s cannot be braced" % text)
        return "{%s}" % text

    def pin_list(pins):
        return " ".join("%s %s" % (word(pin), word(net)) for pin, net in sorted(pins.items()))

    with open(arguments.tcl, "w") as stream:
        stream.write("# Generated by flow/eco/edits.py from %s and %s\n"
                     % (os.path.basename(arguments.new), os.path.basename(arguments.routed)))
        stream.write("set eco_nets {\n%s}\n" % "".join("  %s\n" % word(net) for net in nets))
        stream.write("set eco_cells {\n%s}\n" % "".join(
            "  {%s %s {%s}}\n" % (word(cell["name"]), word(cell["type"]), pin_list(cell["pins"])) for cell in cells))
        stream.write("set eco_registers {\n%s}\n" % "".join(
            "  {%s %s {%s}}\n" % (word(cell["name"]), word(cell["type"]), pin_list(cell["pins"])) for cell in registers))
        stream.write("set eco_reconnect {\n%s}\n" % "".join(
            "  {%s %s %s}\n" % (word(item["instance"]), word(item["pin"]), word(item["net"])) for item in reconnect))

    lines = ["changed endpoints %d" % len(changed)]
    lines += ["reused nets: %d proved on every assignment of their leaves, %d with over %d leaves taken on equal "
              "leaves and random patterns, %d refused" % (cones.proved, cones.undecided, cones.exhaustive, cones.refused)]
    lines += ["shortcuts refused by the cone check %d" % len(rejected)]
    lines += ["patched at the endpoint's driver %d%s" % (len(at_driver), "".join(
        " (%s/%s)" % item for item in at_driver))]
    lines += ["patch checked at %d endpoints and register inputs, %d wrong" % (len(checks), len(wrong))]
    lines += ["  %s/%s" % item for item in changed]
    lines += ["added registers %d" % len(added)] + ["  " + name for name in added]
    lines += ["removed registers %d" % len(removed)] + ["  " + name for name in removed]
    lines += ["new cells %d" % len(cells)]
    types = {}
    for cell in cells:
        types[cell["type"]] = types.get(cell["type"], 0) + 1
    lines += ["  %-28s %d" % (cell_type, types[cell_type]) for cell_type in sorted(types)]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("%d changed endpoints, %d added and %d removed registers, %d new cells"
          % (len(changed), len(added), len(removed), len(cells)))
    if removed:
        raise SystemExit("edits: removed registers are not handled: %s" % ", ".join(removed))
    if wrong:
        raise SystemExit("edits: the patch does not compute %s" % ", ".join(wrong))


if __name__ == "__main__":
    main()
