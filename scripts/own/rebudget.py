#!/usr/bin/env python3
# ==========================================================================
# rebudget.py : slice port budgets from the worst of four contexts
# ==========================================================================
import argparse
import math
import sys

from flat_report import GROUPS, INSTANCES, budget, group_of, port_slacks, read_budgets, read_results, table

# For a port p with budget B, the delay outside the slice in context i,
# counted from the slice's mean clock arrival, is
#   max: B + slack alone - flat setup slack in i
#   min: B + flat hold slack in i - hold slack alone
# The new budget is the worst of these over the group's ports and the four
# instances, rounded outward to 5 ps as the budget document rounds.
STEP = 5.0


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
    for corner in ("SS", "FF"):
        for instance in INSTANCES + ["slice"]:
            if not any(key[:3] == ("func", corner, instance) for key in slacks):
                fail(f"no functional results for {instance} at {corner}")

    body = []
    for name, direction, _ in GROUPS:
        members = [port for port, way in ports if way == direction and group_of(port, way) == name]
        latest = None
        earliest = None
        where_late = where_early = ""
        for port in members:
            old_max = budget(rules, port, direction, "max")
            old_min = budget(rules, port, direction, "min")
            alone_setup = slacks[("func", "SS", "slice", port)][1]
            for instance in INSTANCES:
                setup = slacks[("func", "SS", instance, port)][1]
                if alone_setup is not None and setup is not None:
                    outside = old_max + alone_setup - setup
                    if latest is None or outside > latest:
                        latest, where_late = outside, f"{instance} {port}"
                for corner in ("SS", "FF"):
                    alone_hold = slacks[("func", corner, "slice", port)][2]
                    hold = slacks[("func", corner, instance, port)][2]
                    if alone_hold is not None and hold is not None:
                        outside = old_min + hold - alone_hold
                        if earliest is None or outside < earliest:
                            earliest, where_early = outside, f"{instance} {port} {corner}"
        old_max = max(budget(rules, port, direction, "max") for port in members)
        old_min = min(budget(rules, port, direction, "min") for port in members)
        new_max = "none" if latest is None else f"{math.ceil(latest / STEP) * STEP:g}"
        new_min = "none" if earliest is None else f"{math.floor(earliest / STEP) * STEP:g}"
        body.append([name, direction[:3], f"{old_max:g}", new_max,
                     "none" if latest is None else f"{latest:.1f}", where_late,
                     f"{old_min:g}", new_min, "none" if earliest is None else f"{earliest:.1f}", where_early])

    lines = ["Budgets in ps from the functional mode (setup at SS, hold at SS and FF). A group with no timed path keeps",
             "its budget (none)."]
    table(lines, ["Group", "Dir", "Max", "New max", "Outside", "Worst at", "Min", "New min", "Outside", "Worst at"],
          body)
    print("\n".join(lines))
    print("PASS rebudget: new budgets printed, nothing applied")


if __name__ == "__main__":
    main()
