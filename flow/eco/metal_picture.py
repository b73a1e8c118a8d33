#!/usr/bin/env python3
# ==========================================================================
# metal_picture.py : picture of the metal-only ECO in the routed top
# ==========================================================================
# Draws the window round the spares that the ECO used and the wiring of
# the nets that it routed again, from the ECO'd top's DEF: placed cells as
# grey dots, the slices as outlines, free spares in light orange, used
# spares in red and the rerouted wiring coloured by metal layer.
import argparse
import collections
import os
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts" / "own"))
import spare_report as report  # noqa: E402

LAYER_COLOURS = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#9467bd",
                 "M5": "#ff7f0e", "M6": "#8c564b", "M7": "#e377c2"}
DOT_UM = 0.3
SPARE_UM = 0.9
WIRE_UM = 0.15
MARGIN_UM = 15.0


def used_spares(path):
    """Spare instances named first in each entry of spare_cells"""
    text = pathlib.Path(path).read_text()
    block = re.search(r"set spare_cells \{\n(.*?)\n\}", text, re.S)
    if not block:
        raise SystemExit(f"metal-picture: {path} has no spare_cells list")
    names = re.findall(r"^\s*\{\{([^}]+)\}", block.group(1), re.M)
    if not names:
        raise SystemExit(f"metal-picture: {path} names no spare")
    return set(names)


def read_wiring(path, wanted):
    """Segments (layer, x0, y0, x1, y1) in um of the wanted nets"""
    text = pathlib.Path(path).read_text()
    scale = float(report.UNITS.search(text).group(1))
    start = re.search(r"^\s*NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+NETS\s*$", text, re.M)
    if not start or not end:
        raise SystemExit(f"metal-picture: {path} has no NETS section")
    segments = collections.defaultdict(list)
    found = set()
    for statement in text[start.end():end.start()].split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        if name not in wanted:
            continue
        found.add(name)
        layer, last, index = None, None, 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, last = tokens[index + 1], None
                index += 2
                continue
            if token == "RECT" and layer and last:
                values = [int(tokens[index + k]) for k in (2, 3, 4, 5)]
                segments[name].append((layer, "rect", last[0] + values[0] / scale, last[1] + values[1] / scale,
                                       last[0] + values[2] / scale, last[1] + values[3] / scale))
                index += 7
                continue
            if token == "(" and layer:
                close = tokens.index(")", index)
                fields = tokens[index + 1:close]
                if len(fields) >= 2:
                    x = last[0] if fields[0] == "*" and last else int(fields[0]) / scale
                    y = last[1] if fields[1] == "*" and last else int(fields[1]) / scale
                    if last and (x, y) != last:
                        segments[name].append((layer, "wire", last[0], last[1], x, y))
                    last = (x, y)
                index = close + 1
                continue
            index += 1
    return segments, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO'd top's DEF")
    parser.add_argument("--spares", required=True, help="edit list of the chosen session (spare_cells)")
    parser.add_argument("--rerouted", required=True, help="nets that the session routed again")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=DEF of a hard block")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    used = used_spares(options.spares)
    rerouted = {line.strip().replace("\\", "") for line in open(options.rerouted) if line.strip()}
    if not rerouted:
        raise SystemExit(f"metal-picture: {options.rerouted} names no net")
    sizes, _ = report.read_sizes(options.lef_dir)
    blocks = set()
    for item in options.block:
        name, _, path = item.partition("=")
        sizes[name] = report.block_size(path)
        blocks.add(name)
    components, _, die = report.read_def(options.def_file)
    names = {component.name for component in components}
    missing = sorted(used - names)
    if missing:
        raise SystemExit(f"metal-picture: used spares not in the DEF: {' '.join(missing[:5])}")
    segments, found = read_wiring(options.def_file, rerouted)
    if found != rerouted:
        raise SystemExit(f"metal-picture: {len(rerouted - found)} rerouted nets not in the DEF")

    # Window round the used spares and the rerouted wiring
    xs, ys = [], []
    for component in components:
        if component.name in used:
            x, y = report.centre(component, sizes)
            xs.append(x)
            ys.append(y)
    for pieces in segments.values():
        for _, _, x0, y0, x1, y1 in pieces:
            xs += [x0, x1]
            ys += [y0, y1]
    window = (max(die[0], min(xs) - MARGIN_UM), max(die[1], min(ys) - MARGIN_UM),
              min(die[2], max(xs) + MARGIN_UM), min(die[3], max(ys) + MARGIN_UM))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    top.shapes(layer("die")).insert(db.DBox(*die))
    counts = collections.Counter()
    for component in components:
        if component.status == "UNPLACED" or component.master.startswith(report.PHYSICAL_PREFIXES):
            continue
        if component.master.startswith(report.MACRO_PREFIXES) or component.master in blocks:
            left, bottom, right, top_edge = report.footprint(component, sizes)
            top.shapes(layer("macro")).insert(db.DBox(left, bottom, right, top_edge))
            if component.master in blocks:
                top.shapes(layer("label")).insert(
                    db.DText(component.name, db.DTrans((left + right) / 2, (bottom + top_edge) / 2)))
            continue
        x, y = report.centre(component, sizes)
        if component.name in used:
            kind, half = "used spare", SPARE_UM / 2
        elif report.SPARE_NAME.match(component.name):
            kind, half = "free spare", SPARE_UM / 2
        else:
            kind, half = "logic", DOT_UM / 2
        counts[kind] += 1
        top.shapes(layer(kind)).insert(db.DBox(x - half, y - half, x + half, y + half))

    wire_counts = collections.Counter()
    for pieces in segments.values():
        for metal, shape, x0, y0, x1, y1 in pieces:
            if shape == "rect":
                top.shapes(layer(metal)).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            half = WIRE_UM / 2
            top.shapes(layer(metal)).insert(db.DBox(min(x0, x1) - half, min(y0, y1) - half,
                                                    max(x0, x1) + half, max(y0, y1) + half))
            wire_counts[metal] += abs(x1 - x0) + abs(y1 - y0)

    # Legend right of the window
    width, height = window[2] - window[0], window[3] - window[1]
    step = max(height, width / 3) / 16
    legend_x = window[2] + 0.03 * width
    entries = [("logic", "standard cells"), ("free spare", "free spares"),
               ("used spare", f"spares used ({len(used)})")]
    entries += [(metal, f"{metal} rerouted ({wire_counts[metal]:.0f} um)") for metal in sorted(wire_counts)]
    for index, (name, text) in enumerate(entries):
        y = window[3] - (index + 1) * step
        top.shapes(layer(name)).insert(db.DBox(legend_x, y, legend_x + 0.4 * step, y + 0.4 * step))
        top.shapes(layer("label")).insert(db.DText(text, db.DTrans(legend_x + 0.7 * step, y)))
    title = f"fmc_top metal-only ECO: {len(rerouted)} nets rerouted, {pathlib.Path(options.def_file).name}"
    top.shapes(layer("label")).insert(db.DText(title, db.DTrans(window[0], window[3] + 0.5 * step)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", str(step * 0.35))
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    styles = {"die": ("#000000", None), "macro": ("#303030", None), "label": ("#000000", None),
              "logic": ("#d0d0d0", "#d0d0d0"), "free spare": ("#fdbf6f", "#fdbf6f"),
              "used spare": ("#e31a1c", "#e31a1c")}
    styles.update({metal: (colour, colour) for metal, colour in LAYER_COLOURS.items()})
    iterator = view.begin_layers()
    while not iterator.at_end():
        view.delete_layer(iterator)
    order = ["die", "macro", "logic", "free spare"] + sorted(LAYER_COLOURS) + ["used spare", "label"]
    for name in sorted(layers, key=lambda item: order.index(item) if item in order else len(order)):
        frame, fill = styles.get(name, ("#000000", None))
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int((fill or frame)[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = 2 if name in ("macro", "die") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 0.02 * width
    right = legend_x + 0.25 * width
    bottom = min(window[1], window[3] - (len(entries) + 1) * step) - margin
    view.zoom_box(db.DBox(window[0] - margin, bottom, right, window[3] + step + margin))
    pixels = int(options.width * (window[3] + step + margin - bottom) / (right - window[0] + margin))
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(options.out, options.width, pixels)
    print(f"{options.out}: {len(used)} spares used, {len(rerouted)} nets rerouted, window "
          f"{window[0]:.1f} {window[1]:.1f} {window[2]:.1f} {window[3]:.1f} um, wire "
          + ", ".join(f"{metal} {length:.0f} um" for metal, length in sorted(wire_counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
