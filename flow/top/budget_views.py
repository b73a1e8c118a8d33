#!/usr/bin/env python3
# ==========================================================================
# budget_views.py : slice timing views holding the minimum budgets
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


# Hold check at a slice input: the data must come at least the budget after
# the slice's register reference. Output: the data may change as early as
# the budget allows.
def hold_group(indent, value):
    pad = indent + "  "
    return (f"{pad}timing() {{\n"
            f"{pad}  related_pin : \"clk\";\n"
            f"{pad}  timing_type : hold_rising;\n"
            f"{pad}  rise_constraint(scalar) {{ values(\"{value:.2f}\"); }}\n"
            f"{pad}  fall_constraint(scalar) {{ values(\"{value:.2f}\"); }}\n"
            f"{pad}}}\n")


def early_group(indent, value, slew):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--uncertainty", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    corner = CORNERS[options.corner]
    rules = flat_report.read_budgets(options.sdc)
    fields = pathlib.Path(options.latency).read_text().split()
    if len(fields) != 2:
        fail(f"{options.latency} not understood")
    reference = float(fields[0])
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
        if minimum is None:
            fail(f"no minimum budget for {direction} {name}")

        # The top's own hold uncertainty is taken off, so that the top's
        # hold check holds exactly the budget.
        if direction == "input":
            group = hold_group(indent, reference + minimum - options.uncertainty)
        else:
            group = early_group(indent, reference - minimum + options.uncertainty, 10.0)
        pieces.append(text[last:end])
        pieces.append(group)
        last = end
        added[direction] += 1
    pieces.append(text[last:])
    if not added["input"] or not added["output"]:
        fail(f"no ports found in {options.view}")

    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(pieces))
    print(f"budget view {options.corner}: reference {reference:.2f} ps, "
          f"{added['input']} inputs and {added['output']} outputs held to their minimum budgets")


if __name__ == "__main__":
    main()
