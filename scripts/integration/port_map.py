#!/usr/bin/env python3
# ==========================================================================
# port_map.py : pin sides, layers and spans from a DEF
# ==========================================================================
import argparse
import re
import sys
from collections import OrderedDict

EDGE_TOLERANCE_UM = 0.5

ROTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL port_map: {message}")
    sys.exit(1)


def section(text, keyword):
    found = re.search(rf"^{keyword}\s+(\d+)\s*;(.*?)^END\s+{keyword}\b", text, re.S | re.M)
    if not found:
        fail(f"no {keyword} section")
    return int(found.group(1)), found.group(2)


def parse_pin(statement, dbu):
    head = re.match(r"-\s+(\S+)\s", statement)
    if not head:
        fail(f"unparsed pin statement: {statement[:80]}")
    name = head.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    shapes = re.findall(
        r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if not direction or not place or not shapes:
        fail(f"pin {name} lacks a direction, a placement or a shape")
    if len(re.findall(r"\+\s+PORT\b", statement)) > 1:
        fail(f"pin {name} has more than one port, which this script does not read")
    orientation = place.group(3)
    if orientation not in ROTATIONS:
        fail(f"pin {name} has an unknown orientation {orientation}")
    rotate = ROTATIONS[orientation]
    origin_x, origin_y = int(place.group(1)), int(place.group(2))

    boxes = []
    for layer, x0, y0, x1, y1 in shapes:
        corners = [rotate(int(x0), int(y0)), rotate(int(x1), int(y1))]
        xs = sorted(origin_x + cx for cx, _ in corners)
        ys = sorted(origin_y + cy for _, cy in corners)
        boxes.append((layer, xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu))
    return {
        "name": name,
        "direction": direction.group(1),
        "use": use.group(1) if use else "SIGNAL",
        "boxes": boxes,
    }


def side_of(box, die):
    _, x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = die
    gaps = {
        "west": x0 - die_x0,
        "east": die_x1 - x1,
        "south": y0 - die_y0,
        "north": die_y1 - y1,
    }
    side = min(gaps, key=gaps.get)
    if gaps[side] > EDGE_TOLERANCE_UM:
        return None
    return side


def group_name(pin_name):
    return re.sub(r"\[\d+\]$", "", pin_name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        with open(arguments.def_file) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die_area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die_area:
        fail("no UNITS or rectangular DIEAREA")
    dbu = int(units.group(1))
    die = tuple(int(value) / dbu for value in die_area.groups())

    count, body = section(text, "PINS")
    statements = [part.strip() for part in body.split(";") if part.strip()]
    if len(statements) != count:
        fail(f"PINS declares {count} pins, {len(statements)} were read")
    pins = [parse_pin(statement, dbu) for statement in statements]

    # die
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # signal groups
    groups = OrderedDict()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["boxes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        side = side_of(box, die)
        if side is None:
            fail(f"signal pin {pin['name']} lies on no edge")
        along = (box[2] + box[4]) / 2 if side in ("west", "east") else (box[1] + box[3]) / 2
        size = (round(box[3] - box[1], 3), round(box[4] - box[2], 3))
        key = group_name(pin["name"])
        entry = groups.setdefault(key, {"direction": pin["direction"], "sides": set(), "layers": set(),
                                        "sizes": set(), "along": []})
        entry["sides"].add(side)
        entry["layers"].add(box[0])
        entry["sizes"].add(size)
        entry["along"].append(along)

    print(f"{'group':<20} {'dir':<6} {'pins':>5}  {'side':<6} {'layer':<6} {'from um':>9} {'to um':>9}  size um")
    for key in sorted(groups, key=lambda name: min(groups[name]["along"])):
        entry = groups[key]
        sizes = " ".join(f"{w:g}x{h:g}" for w, h in sorted(entry["sizes"]))
        print(f"{key:<20} {entry['direction']:<6} {len(entry['along']):>5}  {','.join(sorted(entry['sides'])):<6} "
              f"{','.join(sorted(entry['layers'])):<6} {min(entry['along']):>9.3f} {max(entry['along']):>9.3f}  {sizes}")

    # supply pins
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({box[0] for box in pin["boxes"]})
        for layer in layers:
            boxes = [box for box in pin["boxes"] if box[0] == layer]
            widths = sorted({round(min(b[3] - b[1], b[4] - b[2]), 3) for b in boxes})
            lengths = sorted({round(max(b[3] - b[1], b[4] - b[2]), 3) for b in boxes})
            vertical = all(b[4] - b[2] > b[3] - b[1] for b in boxes)
            centres = sorted(((b[1] + b[3]) / 2) if vertical else ((b[2] + b[4]) / 2) for b in boxes)
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            print(f"supply {pin['name']} {layer}: {len(boxes)} {'vertical' if vertical else 'horizontal'} shapes, "
                  f"width {widths} um, length {lengths} um, centres {centres[0]:.3f} to {centres[-1]:.3f} um, "
                  f"steps {steps} um")


if __name__ == "__main__":
    main()
