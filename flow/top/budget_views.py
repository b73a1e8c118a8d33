#!/usr/bin/env python3
# ==========================================================================
# budget_views.py : slice timing views holding the port budgets
# ==========================================================================
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "own"))
import flat_report  # noqa: E402

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"FAIL budget-views: {message}")
    sys.exit(1)


def pin_blocks(text):
    """Start, end (at the closing brace) and name of each pin group."""
    blocks = []
    for match in re.finditer(r'\n(\s*)pin\("([^"]+)"\)\s*\{', text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    blocks.append((match.start(), position, match.group(2), match.group(1)))
                    break
        else:
            fail(f"pin {match.group(2)} is not closed")
    return blocks


def direction_of(body):
    found = re.search(r"direction\s*:\s*(\w+)\s*;", body)
    if not found:
        fail("pin without a direction")
    return found.group(1)


# Check at a slice input: hold keeps the data at least the minimum budget
# after the slice's register reference, setup at most the maximum budget.
# Output: clock-to-output arcs at the earliest and the latest the budgets
# allow.
def check_group(indent, kind, value):
    pad = indent + "  "
    return (f"{pad}timing() {{\n"
            f"{pad}  related_pin : \"clk\";\n"
            f"{pad}  timing_type : {kind}_rising;\n"
            f"{pad}  rise_constraint(scalar) {{ values(\"{value:.2f}\"); }}\n"
            f"{pad}  fall_constraint(scalar) {{ values(\"{value:.2f}\"); }}\n"
            f"{pad}}}\n")


def edge_group(indent, value, slew):
    pad = indent + "  "
    return (f"{pad}timing() {{\n"
            f"{pad}  related_pin : \"clk\";\n"
            f"{pad}  timing_type : rising_edge;\n"
            f"{pad}  timing_sense : non_unate;\n"
            f"{pad}  cell_rise(scalar) {{ values(\"{value:.2f}\"); }}\n"
            f"{pad}  cell_fall(scalar) {{ values(\"{value:.2f}\"); }}\n"
            f"{pad}  rise_transition(scalar) {{ values(\"{slew:.2f}\"); }}\n"
            f"{pad}  fall_transition(scalar) {{ values(\"{slew:.2f}\"); }}\n"
            f"{pad}}}\n")


def read_latency(path):
    fields = pathlib.Path(path).read_text().split()
    if len(fields) != 2:
        fail(f"{path} not understood")
    return float(fields[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow-latency", required=True)
    parser.add_argument("--uncertainty", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--derate", type=float, nargs=2, metavar=("EARLY", "LATE"), required=True)
    parser.add_argument("--cut", nargs=2, metavar=("PORT", "PS"), action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    corner = CORNERS[options.corner]
    rules = flat_report.read_budgets(options.sdc)
    reference = read_latency(options.latency)
    slow_reference = read_latency(options.slow_latency)
    early, late = options.derate
    cuts = {port: float(value) for port, value in options.cut}
    text = pathlib.Path(options.view).read_text()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"{options.view} is not in ps")

    pieces = []
    last = 0
    added = {"input": 0, "output": 0}
    for start, end, name, indent in pin_blocks(text):
        if name in ("clk", "VDD", "VSS"):
            continue
        direction = direction_of(text[start:end])
        minimum = flat_report.budget(rules, name, direction, "min", corner)
        maximum = flat_report.budget(rules, name, direction, "max", "SS")
        if minimum is None or maximum is None:
            fail(f"no budget for {direction} {name}")
        maximum -= cuts.pop(name, 0.0)

        # The top's own uncertainties are taken off, so that its checks hold
        # exactly the budgets. The reference register's clock is derated as
        # the slice's own tree is in flat timing: early for the minimum, late
        # for the maximum, which counts from the reference at SS. The top's
        # derate of each output arc is divided out.
        if direction == "input":
            groups = [check_group(indent, "hold", early * reference + minimum - options.uncertainty),
                      check_group(indent, "setup", options.period - options.setup_uncertainty
                                  - late * slow_reference - maximum)]
        else:
            soonest = (early * reference - minimum + options.uncertainty) / early
            latest = (options.period - options.setup_uncertainty + early * slow_reference - maximum) / late
            groups = [edge_group(indent, soonest, 10.0), edge_group(indent, latest, 10.0)]
        pieces.append(text[last:end])
        pieces.extend(groups)
        last = end
        added[direction] += 1
    pieces.append(text[last:])
    if not added["input"] or not added["output"]:
        fail(f"no ports found in {options.view}")
    if cuts:
        fail(f"no port {' '.join(sorted(cuts))} to cut")

    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(pieces))
    print(f"budget view {options.corner}: reference {reference:.2f} ps, at SS {slow_reference:.2f} ps, "
          f"{added['input']} inputs and {added['output']} outputs held within their budgets"
          + "".join(f", {port} cut by {float(value):g} ps" for port, value in options.cut))


if __name__ == "__main__":
    main()
