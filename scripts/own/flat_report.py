#!/usr/bin/env python3
# ==========================================================================
# flat_report.py : flat slack by slice port group and instance
# ==========================================================================
import argparse
import fnmatch
import pathlib
import re
import sys

INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# Port groups of the slice, with the direction that each covers
GROUPS = [
    ("upd_*", "input", ["upd_*"]),
    ("upd_credit", "output", ["upd_credit"]),
    ("evt_*", "output", ["evt_valid", "evt_data*"]),
    ("evt_credit", "input", ["evt_credit"]),
    ("now", "input", ["now*"]),
    ("cfg_*", "input", ["cfg_*"]),
    ("stat_*", "output", ["stat_*"]),
    ("rst_n", "input", ["rst_n"]),
    ("scan_*", "input", ["scan_en", "scan_in*"]),
    ("scan_out", "output", ["scan_out*"]),
]

DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+-(max|min)\s+"
                   r"(-?[0-9.]+|\[by_corner\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\])\s+"
                   r"\[get_ports\s+(\{[^}]*\}|\S+?)\]\s*$")
CORNER_ORDER = ("SS", "TT", "FF")


def fail(message):
    print(f"FAIL flat-timing: {message}")
    sys.exit(1)


def group_of(port, direction):
    base = port.split("[")[0]
    found = [name for name, way, patterns in GROUPS
             if way == direction and any(fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(port, pattern)
                                         for pattern in patterns)]
    if len(found) != 1:
        fail(f"port {port} ({direction}) falls in {len(found)} groups")
    return found[0]


def read_budgets(sdc):
    """Last -max and -min delay that names each port pattern, as in the SDC."""
    rules = []
    for number, line in enumerate(pathlib.Path(sdc).read_text().splitlines(), 1):
        text = line.strip()
        if not text.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(text)
        if not match:
            fail(f"{sdc}:{number}: delay line not understood: {text}")
        kind, bound, value, ports = match.groups()
        direction = "input" if kind == "set_input_delay" else "output"
        if value.startswith("["):
            value = dict(zip(CORNER_ORDER, (float(field) for field in value.strip("[]").split()[1:])))
        else:
            value = {corner: float(value) for corner in CORNER_ORDER}
        rules.append((direction, bound, value, ports.strip("{}").split()))
    if not rules:
        fail(f"{sdc} holds no port delays")
    return rules


def budget(rules, port, direction, bound, corner="SS"):
    value = None
    base = port.split("[")[0]
    for way, limit, delay, patterns in rules:
        if way == direction and limit == bound and any(
                fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            value = delay[corner]
    return value


def minimum(rules, port, direction, corner):
    return budget(rules, port, direction, "min", corner)


def read_results(folder):
    rows = {"summary": [], "port": [], "clock": [], "annotation": [], "split": [], "reference": [], "early": []}
    for path in sorted(pathlib.Path(folder).glob("*.tsv")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] not in rows:
                fail(f"{path}:{number}: line not understood")
            rows[fields[0]].append(fields[1:])
    if not rows["summary"]:
        fail(f"no results in {folder}")
    return rows


def number(text):
    return None if text == "none" else float(text)


def worst(values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def show(value, digits=1):
    return "none" if value is None else f"{value:.{digits}f}"


def port_slacks(rows):
    """{(mode, corner, context, port): (direction, setup, hold)}"""
    slacks = {}
    for mode, corner, context, port, direction, setup, hold in rows["port"]:
        slacks[(mode, corner, context, port)] = (direction, number(setup), number(hold))
    return slacks


def table(lines, header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    rows = read_results(options.results)
    rules = read_budgets(options.sdc)
    slacks = port_slacks(rows)
    lines = [f"Flat timing of {options.views}, {options.clocks} clocks, budgets of {options.sdc}", ""]

    # Whole design
    body = []
    for mode, corner, context, setup_wns, setup_tns, hold_wns, hold_tns in sorted(rows["summary"]):
        body.append([context, mode, corner, setup_wns, setup_tns, hold_wns, hold_tns])
    table(lines, ["Context", "Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS"], body)
    lines.append("")

    # Port groups, functional mode: setup at SS, hold at the worse of SS and FF
    ports = sorted({(port, direction) for (mode, corner, context, port), (direction, _, _) in slacks.items()
                    if context == "slice" and mode == "func" and port != "clk"})
    if not ports:
        fail("no slice ports in the results")
    body = []
    for name, direction, _ in GROUPS:
        members = [port for port, way in ports if way == direction and group_of(port, way) == name]
        if not members:
            fail(f"no port of group {name}")
        maximum = {budget(rules, port, direction, "max") for port in members}
        minimum = {budget(rules, port, direction, "min", corner) for port in members for corner in CORNER_ORDER}
        if None in maximum or None in minimum:
            fail(f"group {name} has ports without a budget")
        row = [name, direction[:3], "/".join(f"{value:g}" for value in sorted(maximum)),
               "/".join(f"{value:g}" for value in sorted(minimum))]
        row.append(show(worst(slacks.get(("func", "SS", "slice", port), (0, None, None))[1] for port in members)))
        for instance in INSTANCES:
            setup = worst(slacks.get(("func", "SS", instance, port), (0, None, None))[1] for port in members)
            row.append(show(setup))
        for instance in INSTANCES:
            hold = worst(slacks.get(("func", corner, instance, port), (0, None, None))[2]
                         for port in members for corner in ("SS", "FF"))
            row.append(show(hold))
        body.append(row)
    header = ["Group", "Dir", "Max", "Min", "Alone"] + [f"Setup {i}" for i in range(4)] + [f"Hold {i}" for i in range(4)]
    lines.append("Budgets in ps; slack in ps, setup at SS, hold the worse of SS and FF, functional mode.")
    lines.append("Alone is the slice timed by itself against its budgets.")
    table(lines, header, body)
    lines.append("")

    # Clock arrival at the port registers
    if rows["clock"]:
        arrivals = {}
        for mode, corner, tag, pin, value in rows["clock"]:
            if mode == "func":
                arrivals.setdefault((corner, tag), []).append(float(value))
        body = []
        for corner in ("SS", "FF"):
            top = arrivals.get((corner, "top_ports"))
            if not top:
                fail(f"no top port registers found at {corner}")
            body.append([corner, "top ports", len(top), show(min(top)), show(sum(top) / len(top)), show(max(top)),
                         show(max(top) - min(top)), ""])
            for instance in INSTANCES:
                inner = arrivals.get((corner, instance))
                outer = arrivals.get((corner, f"top_{instance}"))
                if not inner or not outer:
                    fail(f"no port registers found for {instance} at {corner}")
                offset = sum(inner) / len(inner) - sum(outer) / len(outer)
                body.append([corner, instance, len(inner), show(min(inner)), show(sum(inner) / len(inner)),
                             show(max(inner)), show(max(inner) - min(inner)), show(offset)])
                body.append([corner, f"top to {instance}", len(outer), show(min(outer)), show(sum(outer) / len(outer)),
                             show(max(outer)), show(max(outer) - min(outer)), ""])
        lines.append("Late clock arrival at the port registers in ps, functional mode. Offset is the slice's mean")
        lines.append("less the mean of the top registers that face it.")
        table(lines, ["Corner", "Registers", "Count", "Least", "Mean", "Most", "Spread", "Offset"], body)
    else:
        lines.append("Clock arrival: not measured, because the clocks are ideal.")

    # Outside delay by part, on the worst path through one port of each group
    if rows["split"]:
        body = []
        for mode, corner, instance, port, direction, mean, offset, register, repeaters, cells, wire, total in rows["split"]:
            body.append([instance, port, direction[:3], show(float(offset)), show(float(register)), repeaters,
                         show(float(cells)), show(float(wire)), show(float(total))])
        lines.append("")
        lines.append("Outside delay of the worst path through a port of each group, functional mode at SS, in ps.")
        lines.append("Clock is the top register's launch (input) or the slice mean less the top's capture clock")
        lines.append("(output); Register is its clock to output or setup; Cells counts and sums the cells outside")
        lines.append("the slice, repeaters and logic; Wire sums the net delays.")
        table(lines, ["Instance", "Port", "Dir", "Clock", "Register", "Cells", "Cell delay", "Wire", "Outside"], body)

    # Outside delay against the budgets
    # A port that the flat design takes past either budget fails the check,
    # even where the flat slack is positive, because the slice's own setup
    # or hold then no longer bounds the paths through it.
    budget_misses = []
    early_ports = []
    for mode in ("func", "shift"):
        for port, direction in ports:
            # Every mode, corner and instance has a row for every port, so
            # a missing one means a session that did not report it.
            needed = [(mode, corner, context, port) for corner in ("SS", "TT", "FF")
                      for context in ["slice"] + INSTANCES]
            missing = [key for key in needed if key not in slacks]
            if missing:
                fail(f"no result for {' '.join(missing[0])} ({len(missing)} missing in all)")
            alone = slacks[(mode, "SS", "slice", port)]
            for instance in INSTANCES:
                flat = slacks.get((mode, "SS", instance, port))
                if flat and flat[1] is not None and alone[1] is not None and flat[1] < alone[1] - 0.5:
                    budget_misses.append(f"{instance}/{port} {mode} max by {alone[1] - flat[1]:.1f}")
                for corner in ("SS", "TT", "FF"):
                    flat = slacks.get((mode, corner, instance, port))
                    alone_hold = slacks.get((mode, corner, "slice", port))
                    if flat and alone_hold and flat[2] is not None and alone_hold[2] is not None \
                            and flat[2] < alone_hold[2] - 0.5:
                        early_ports.append((alone_hold[2] - flat[2], instance, port, direction, mode, corner,
                                            flat[2], alone_hold[2]))
    # With propagated clocks the minimum is judged on the outside arrival
    # itself, against the early clock of the reference register. The hold
    # slacks of the slice alone and flat differ also by the common clock
    # credit, which the slice takes from its reference register and the top
    # cannot give, and by the paths that scan_en switches off in the slice
    # alone, which are timed alike in both modes of the flat design.
    direct = bool(rows["early"])
    untimed = []
    if direct:
        rules = read_budgets(options.sdc)
        early = {}
        for mode, corner, instance, port, direction, arrival, reference, held in rows["early"]:
            early[(mode, corner, instance, port)] = (direction, number(arrival), number(reference), number(held))
        early_ports = []
        # A functional port hands its data to the slice in func mode only,
        # since every flop takes its scan input in shift, and a scan port in
        # shift mode only. Each is judged in its own mode. In shift the
        # timer passes no clock through a gate whose test enable is held,
        # so the reference there is the register nearest the mean of those
        # that stay clocked.
        for mode in ("func", "shift"):
            for port, direction in ports:
                if (mode == "shift") != port.startswith("scan_"):
                    continue
                for instance in INSTANCES:
                    for corner in ("SS", "TT", "FF"):
                        key = (mode, corner, instance, port)
                        if key not in early:
                            fail(f"no earliest arrival for {' '.join(key)}")
                        _, arrival, reference, held = early[key]
                        if arrival is None or reference is None or (direction == "output" and held is None):
                            untimed.append(f"{instance}/{port} {mode} {corner}")
                            continue
                        budget_min = budget(rules, port, direction, "min", corner)
                        if budget_min is None:
                            fail(f"no minimum budget for {direction} {port}")
                        if direction == "input":
                            outside = arrival - reference
                        else:
                            outside = held - (arrival - reference)
                        if outside < budget_min - 0.5:
                            early_ports.append((budget_min - outside, instance, port, direction, mode, corner,
                                                outside, budget_min))

    lines.append("")
    if budget_misses:
        lines.append(f"Ports whose outside delay exceeds the maximum budget ({len(budget_misses)}): "
                     + ", ".join(budget_misses[:12]))
    else:
        lines.append("Every slice port of every instance keeps within its maximum budget in both modes.")
    if early_ports:
        early_ports.sort(key=lambda case: (-case[0],) + case[1:6])
        figure = "outside" if direct else "flat hold"
        worst_cases = [f"{instance}/{port} {mode} {corner} min by {below:.1f} ({figure} {flat:.1f})"
                       for below, instance, port, _, mode, corner, flat, _ in early_ports[:12]]
        lines.append(f"Ports whose earliest outside arrival lies below the minimum budget ({len(early_ports)}), "
                     f"worst first: {', '.join(worst_cases)}")
        lines.append("")
        if direct:
            lines.append("Every port below its minimum budget in ps: the earliest outside arrival against the "
                         "reference register's early clock, and the budget.")
            header = ["Instance", "Port", "Group", "Mode", "Corner", "Outside", "Budget", "Below"]
        else:
            lines.append("Every port below its minimum budget, hold slack in ps. Below is the slice alone less flat.")
            header = ["Instance", "Port", "Group", "Mode", "Corner", "Flat hold", "Alone", "Below"]
        body = []
        for below, instance, port, direction, mode, corner, flat, alone in early_ports:
            body.append([instance, port, group_of(port, direction), mode, corner,
                         show(flat, 2), show(alone, 2), show(below, 2)])
        table(lines, header, body)
    else:
        lines.append("Every slice port of every instance keeps within its minimum budget in both modes.")
    if untimed:
        lines.append(f"Port cases with no timed path, so no outside arrival ({len(untimed)}): "
                     + ", ".join(untimed[:12]))

    text = "\n".join(lines) + "\n"
    pathlib.Path(options.table).write_text(text)
    print(text, end="")

    # Verdict
    failures = []
    misses = [f"{context} {mode} {corner} {kind} {value}"
              for mode, corner, context, setup_wns, _, hold_wns, _ in rows["summary"] if context == "flat"
              for kind, value in (("setup", setup_wns), ("hold", hold_wns)) if float(value) < 0]
    if misses:
        failures.append(f"negative slack in {', '.join(misses)}")
    if budget_misses:
        failures.append(f"{len(budget_misses)} slice ports over their maximum budgets")
    if early_ports:
        failures.append(f"{len(early_ports)} slice ports below their minimum budgets")
    for failure in failures:
        print(f"FAIL flat-timing: {failure}; table in {options.table}")
    if failures:
        sys.exit(1)
    print(f"PASS flat-timing: every mode and corner met; table in {options.table}")


if __name__ == "__main__":
    main()
