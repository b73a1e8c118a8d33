#!/usr/bin/env python3
# ==========================================================================
# rebudget.py : slice port budgets from the worst of four contexts
# ==========================================================================
import argparse
import math
import sys

from flat_report import GROUPS, INSTANCES, budget, group_of, minimum, port_slacks, read_budgets, read_results, table

# For a port p with budget B, the delay outside the slice in context i,
# counted from the slice's mean clock arrival, is
#   max: B + slack alone - flat setup slack in i
#   min: B + flat hold slack in i - hold slack alone
# The new budget is the worst of these over the group's ports and the four
# instances, rounded outward to 5 ps as the budget document rounds.
STEP = 5.0
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"FAIL rebudget: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--sdc", required=True)
    options = parser.parse_args()

    rows = read_results(options.results)
    rules = read_budgets(options.sdc)
    slacks = port_slacks(rows)
    ports = sorted({(port, direction) for (mode, corner, context, port), (direction, _, _) in slacks.items()
                    if context == "slice" and mode == "func" and port != "clk"})
    if not ports:
        fail("no slice results in the functional mode")
    for mode in MODES:
        for corner in CORNERS:
            for instance in INSTANCES + ["slice"]:
                if not any(key[:3] == (mode, corner, instance) for key in slacks):
                    fail(f"no {mode} results for {instance} at {corner}")

    body = []
    for name, direction, _ in GROUPS:
        members = [port for port, way in ports if way == direction and group_of(port, way) == name]
        latest = None
        where_late = ""
        earliest = {corner: None for corner in CORNERS}
        for port in members:
            old_max = budget(rules, port, direction, "max")
            for mode in MODES:
                alone_setup = slacks.get((mode, "SS", "slice", port), (None, None, None))[1]
                for instance in INSTANCES:
                    setup = slacks.get((mode, "SS", instance, port), (None, None, None))[1]
                    if alone_setup is not None and setup is not None:
                        outside = old_max + alone_setup - setup
                        if latest is None or outside > latest:
                            latest, where_late = outside, f"{instance} {port} {mode}"
                    for corner in CORNERS:
                        old_min = minimum(rules, port, direction, corner)
                        alone_hold = slacks.get((mode, corner, "slice", port), (None, None, None))[2]
                        hold = slacks.get((mode, corner, instance, port), (None, None, None))[2]
                        if alone_hold is not None and hold is not None:
                            outside = old_min + hold - alone_hold
                            if earliest[corner] is None or outside < earliest[corner]:
                                earliest[corner] = outside
        old_max = max(budget(rules, port, direction, "max") for port in members)
        new_max = "none" if latest is None else f"{math.ceil(latest / STEP) * STEP:g}"
        row = [name, direction[:3], f"{old_max:g}", new_max, "none" if latest is None else f"{latest:.1f}", where_late]
        for corner in CORNERS:
            value = earliest[corner]
            row.append("none" if value is None else f"{math.floor(value / STEP) * STEP:g} ({value:.1f})")
        body.append(row)

    lines = ["Budgets in ps, worst of both modes and the four instances. The maximum is taken from setup at SS,",
             "the minimum at each corner from hold there, with the outside delay in parentheses. A group with no",
             "timed path keeps its budget (none)."]
    table(lines, ["Group", "Dir", "Max", "New max", "Outside", "Worst at"] + [f"Min {corner}" for corner in CORNERS],
          body)
    print("\n".join(lines))
    print("PASS rebudget: new budgets printed, nothing applied")


if __name__ == "__main__":
    main()
