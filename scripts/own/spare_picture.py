#!/usr/bin/env python3
# ==========================================================================
# spare_picture.py : placement picture of one level with its spares
# ==========================================================================
import argparse
import collections
import os
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import spare_report as report  # noqa: E402

ROLE_COLOURS = ["#e41a1c", "#377eb8", "#4daf4a", "#984ea3", "#ff7f00", "#a6761d", "#f781bf", "#17becf",
                "#000000", "#666600", "#00cc99", "#9933ff"]
DOT_UM = 0.4
SPARE_UM = 1.2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True, help="level name of the plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", help="platform LEF folder, $FLOW_HOME/platforms/asap7/lef by default")
    parser.add_argument("--block", action="append", default=[], help="NAME=DEF of a hard block placed in the level")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        roles = [role for role, _, _ in report.read_plan(options.plan, options.level)[2]]
        lef = options.lef_dir or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
        sizes, sites = report.read_sizes(lef)
        blocks = set()
        for item in options.block:
            name, _, path = item.partition("=")
            sizes[name] = report.block_size(path)
            blocks.add(name)
        components, rows, die = report.read_def(options.def_file)
        core = report.core_box(rows, sites)
    except report.Unreadable as error:
        print(f"FAIL spare-picture: {error}")
        return 1
    if not die:
        print(f"FAIL spare-picture: {options.def_file} has no DIEAREA")
        return 1
    missing = sorted({component.master for component in components
                      if component.status != "UNPLACED" and component.master not in sizes})
    if missing:
        print(f"FAIL spare-picture: no LEF size for {', '.join(missing[:5])}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def box(left, bottom, right, top_edge):
        return db.DBox(left, bottom, right, top_edge)

    # Outline and rows
    top.shapes(layer("die")).insert(box(*die))
    top.shapes(layer("core")).insert(box(*core))

    # Cells
    members = collections.defaultdict(list)
    counts = collections.Counter()
    for component in components:
        if component.status == "UNPLACED":
            continue
        match = report.SPARE_NAME.match(component.name)
        if match:
            x, y = report.centre(component, sizes)
            role = match.group(2)
            half = SPARE_UM / 2
            top.shapes(layer(f"spare {role}")).insert(box(x - half, y - half, x + half, y + half))
            members[int(match.group(1))].append((x, y))
            counts[role] += 1
        elif component.master.startswith(report.PHYSICAL_PREFIXES):
            continue
        elif component.master.startswith(report.MACRO_PREFIXES) or component.master in blocks:
            top.shapes(layer("macro")).insert(box(*report.footprint(component, sizes)))
            left, bottom, right, top_edge = report.footprint(component, sizes)
            if component.master in blocks:
                top.shapes(layer("label")).insert(
                    db.DText(component.name, db.DTrans((left + right) / 2, (bottom + top_edge) / 2)))
        else:
            x, y = report.centre(component, sizes)
            top.shapes(layer("logic")).insert(box(x - DOT_UM / 2, y - DOT_UM / 2, x + DOT_UM / 2, y + DOT_UM / 2))

    # Group numbers
    for group, points in sorted(members.items()):
        x = sum(point[0] for point in points) / len(points)
        y = max(point[1] for point in points) + 2 * SPARE_UM
        top.shapes(layer("label")).insert(db.DText(f"{group:02d}", db.DTrans(x, y)))

    # Legend right of the die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    step = die_height / 16
    legend_x = die[2] + 0.04 * die_width
    entries = [("logic", "standard cells")] + [(f"spare {role}", f"{role} ({counts[role]})") for role in roles]
    for index, (name, text) in enumerate(entries):
        y = die[3] - (index + 1) * step
        top.shapes(layer(name)).insert(box(legend_x, y, legend_x + 0.4 * step, y + 0.4 * step))
        top.shapes(layer("label")).insert(db.DText(text, db.DTrans(legend_x + 0.7 * step, y)))
    title = f"{options.level}: {pathlib.Path(options.def_file).name}"
    top.shapes(layer("label")).insert(db.DText(title, db.DTrans(die[0], die[3] + 0.5 * step)))
    if not counts:
        top.shapes(layer("label")).insert(db.DText("no spare cells", db.DTrans(legend_x, die[1] + step)))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", str(step * 0.35))
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    styles = {"die": ("#000000", None), "core": ("#999999", None), "macro": ("#303030", None),
              "logic": ("#c8c8c8", "#c8c8c8"), "label": ("#000000", None)}
    for index, role in enumerate(roles):
        colour = ROLE_COLOURS[index % len(ROLE_COLOURS)]
        styles[f"spare {role}"] = (colour, colour)
    iterator = view.begin_layers()
    while not iterator.at_end():
        view.delete_layer(iterator)
    for name, index in layers.items():
        frame, fill = styles.get(name, ("#000000", None))
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int((fill or frame)[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = 2 if name in ("macro", "die") else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 0.03 * die_width
    view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, legend_x + 0.3 * die_width, die[3] + step + margin))
    height = int(options.width * (die_height + step + 2 * margin) / (legend_x + 0.3 * die_width - die[0] + margin))
    pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(options.out, options.width, height)
    print(f"{options.out}: {sum(counts.values())} spares in {len(members)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
