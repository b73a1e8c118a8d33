#!/usr/bin/env python3
# ==========================================================================
# targets_check.py : channels, top pin sides, skew and summed IR drop
# ==========================================================================
import argparse
import fnmatch
import json
import pathlib
import re
import sys

CHANNEL_MAX_UM = 10.0
IR_DROP_MAX_PCT = 3.0
PERIOD_PS = 889.0

# The window that sign-off holds each level's port registers to on ASAP7,
# 5% of the period about their mean, applied here across the two levels.
SKEW_WINDOW_PS = 0.05 * PERIOD_PS

# Top pin edges, from the interface
TOP_EDGES = [
    ("west", ["clk", "rst_n", "desc_valid", "desc_data*", "desc_ready", "tick", "scan_en", "scan_in*"]),
    ("east", ["exp_valid", "exp_data*", "exp_ready", "scan_out*"]),
]

ROWS = [("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")]

results = []


def verdict(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def cannot(name, message):
    verdict(False, name, f"could not run: {message}")


# --------------------------------------------------------------------------
# DEF and LEF
# --------------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {}}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    for statement in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement, re.S)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not name:
            raise ValueError(f"{path}: pin statement not understood: {statement[:60]}")
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not layer or not place:
            design["pins"][name.group(1)] = None
            continue
        x0, y0, x1, y1 = (int(value) for value in layer.groups())
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = [turn(px, py, orient) for px, py in ((x0, y0), (x1, y1))]
        xs = [x + px for px, _ in corners]
        ys = [y + py for _, py in corners]
        design["pins"][name.group(1)] = [min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale]
    return design


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def macro_size(lef, macro):
    text = pathlib.Path(lef).read_text()
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\b(.*?)^\s*END\s+{re.escape(macro)}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"{lef}: no macro {macro}")
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(1))
    if not size:
        raise ValueError(f"{lef}: {macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def check_channels(top, width, height):
    gaps = []
    for west, east in ROWS:
        if west not in top["components"] or east not in top["components"]:
            raise ValueError(f"{west} or {east} is not placed")
        _, x0, y0, orient0 = top["components"][west]
        _, x1, y1, orient1 = top["components"][east]
        if orient0 in ("E", "W", "FE", "FW") or orient1 in ("E", "W", "FE", "FW"):
            raise ValueError(f"a slice of {west}, {east} is rotated")
        if abs(y0 - y1) > 1e-6:
            raise ValueError(f"{west} and {east} are not in one row ({y0} and {y1} um)")
        gaps.append((f"{west}|{east}", x1 - (x0 + width)))
    worst = max(gap for _, gap in gaps)
    low = min(gap for _, gap in gaps)
    text = ", ".join(f"{pair} {gap:.3f} um" for pair, gap in gaps)
    verdict(low >= 0 and worst <= CHANNEL_MAX_UM, "channel_width",
            f"{text} (slice {width:.3f} x {height:.3f} um), at most {CHANNEL_MAX_UM:g} um")


def check_top_pins(top):
    x_min, y_min, x_max, y_max = top["die"]
    wrong, unplaced, unruled, count = [], [], [], 0
    for pin, box in sorted(top["pins"].items()):
        base = pin.split("[")[0]
        edges = [edge for edge, patterns in TOP_EDGES
                 if any(fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        if not edges:
            unruled.append(pin)
            continue
        count += 1
        if box is None:
            unplaced.append(pin)
            continue
        on = {"west": box[0] <= x_min + 1e-6, "east": box[2] >= x_max - 1e-6}
        if not on[edges[0]]:
            wrong.append(f"{pin} not {edges[0]}")
    verdict(count > 0 and not wrong and not unplaced and not unruled, "top_pin_sides",
            f"{count} signal pins, off their edge {len(wrong)} {wrong[:3]}, unplaced {len(unplaced)} {unplaced[:3]}, "
            f"without a rule {len(unruled)} {unruled[:3]}")


def check_skew(folder):
    rows = []
    for path in sorted(pathlib.Path(folder).glob("flat_func_*.tsv")):
        for line in path.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "clock":
                rows.append(fields[1:])
    if not rows:
        raise ValueError(f"no clock arrivals in {folder} (ideal clocks, or flat-timing not run)")
    groups = {}
    for mode, corner, tag, pin, value in rows:
        groups.setdefault((corner, tag), []).append(float(value))
    worst = (0.0, "")
    for corner in sorted({corner for corner, _ in groups}):
        own = groups.get((corner, "top_ports"))
        if not own:
            raise ValueError(f"no top port registers at {corner}")
        print(f"INFO insertion {corner} top ports: {len(own)} registers, mean {sum(own) / len(own):.1f} ps, "
              f"spread {max(own) - min(own):.1f} ps")
        for instance in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
            inner = groups.get((corner, instance))
            outer = groups.get((corner, f"top_{instance}"))
            if not inner or not outer:
                raise ValueError(f"no port registers of {instance} at {corner}")
            both = inner + outer
            mean = sum(both) / len(both)
            spread = max(abs(value - mean) for value in both)
            print(f"INFO insertion {corner} {instance}: slice mean {sum(inner) / len(inner):.1f} ps "
                  f"(spread {max(inner) - min(inner):.1f}), top mean {sum(outer) / len(outer):.1f} ps "
                  f"(spread {max(outer) - min(outer):.1f}), farthest from the joint mean {spread:.1f} ps")
            if spread > worst[0]:
                worst = (spread, f"{instance} at {corner}")
    verdict(worst[0] <= SKEW_WINDOW_PS, "port_register_skew",
            f"farthest port register {worst[0]:.1f} ps from the joint mean ({worst[1]}), at most {SKEW_WINDOW_PS:.2f} ps")


def ir_drop(report):
    data = json.loads(pathlib.Path(report).read_text())
    value = data.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = data.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct", {}).get("value")
    if value is None:
        status = data.get("checks", {}).get("ir", {}).get("status", "not run")
        raise ValueError(f"{report} has no ir_drop_pct (ir {status})")
    return float(value)


def check_ir(top_report, slice_report):
    top = ir_drop(top_report)
    slice_drop = ir_drop(slice_report)
    total = top + slice_drop
    verdict(total <= IR_DROP_MAX_PCT, "ir_drop_sum",
            f"top {top:.3f}% + slice {slice_drop:.3f}% = {total:.3f}%, at most {IR_DROP_MAX_PCT:g}%")


def check_floorplan_items(entry):
    """Items of the project's floorplan check, read from its log."""
    label, rest = entry.split("=", 1)
    log, items = rest.rsplit(":", 1)
    text = pathlib.Path(log).read_text()
    for item in items.split(","):
        match = re.search(rf"^(PASS|FAIL) {re.escape(item)}: (.*)$", text, re.M)
        if not match:
            cannot(f"{label}_{item}", f"no line for {item} in {log}")
            continue
        verdict(match.group(1) == "PASS", f"{label}_{item}", match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--flat", required=True, help="folder of flat-timing results")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--floorplan", action="append", default=[], help="LABEL=LOG:item,item")
    options = parser.parse_args()

    for entry in options.floorplan:
        try:
            check_floorplan_items(entry)
        except (OSError, ValueError) as error:
            cannot(entry.split("=", 1)[0], error)

    top = None
    try:
        top = read_def(options.top_def)
    except (OSError, ValueError) as error:
        cannot("top_def", error)
    if top is not None:
        for name, step in (("channel_width", lambda: check_channels(top, *macro_size(options.slice_lef, "fmc_slice"))),
                           ("top_pin_sides", lambda: check_top_pins(top))):
            try:
                step()
            except (OSError, ValueError, KeyError) as error:
                cannot(name, error)
    for name, step in (("port_register_skew", lambda: check_skew(options.flat)),
                       ("ir_drop_sum", lambda: check_ir(options.top_report, options.slice_report))):
        try:
            step()
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            cannot(name, error)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
