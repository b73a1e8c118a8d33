#!/usr/bin/env python3
# ==========================================================================
# spare_report.py : spare cell groups of one placed level
# ==========================================================================
import argparse
import collections
import os
import pathlib
import re
import sys

SPARE_NAME = re.compile(r"^spare_g(\d\d)_([a-z]+)(\d+)$")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
MACRO_PREFIXES = ("fakeram",)
PLACED_STATUSES = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


def read_text(path):
    source = pathlib.Path(path)
    if not source.is_file():
        raise Unreadable(f"{path} is missing")
    return source.read_text(errors="replace")


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
def read_plan(path, level):
    levels, roles = {}, []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            if fields[0] == "level" and len(fields) == 4:
                levels[fields[1]] = (int(fields[2]), float(fields[3]))
                continue
            if fields[0] == "cell" and len(fields) == 4:
                roles.append((fields[1], fields[2], int(fields[3])))
                continue
            if fields[0] == "clock" and len(fields) == 3 and fields[2] in ("tree", "tie"):
                continue
        except ValueError:
            pass
        raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
    if level not in levels:
        raise Unreadable(f"{path} has no level line for {level}")
    if not roles:
        raise Unreadable(f"{path} has no cell lines")
    names = [role for role, _, _ in roles]
    if len(set(names)) != len(names):
        raise Unreadable(f"{path} names a role twice")
    if "tie" not in names:
        raise Unreadable(f"{path} has no tie role")
    groups, distance = levels[level]
    return groups, distance, roles


# --------------------------------------------------------------------------
# LEF sizes
# --------------------------------------------------------------------------
LEF_BLOCK = re.compile(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", re.S | re.M)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)


def read_sizes(folder):
    directory = pathlib.Path(folder)
    if not directory.is_dir():
        raise Unreadable(f"LEF folder {folder} is missing")
    cells, sites = {}, {}
    for path in sorted(directory.glob("*.lef")):
        for kind, name, body in LEF_BLOCK.findall(read_text(path)):
            size = LEF_SIZE.search(body)
            if size:
                (cells if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    if not cells:
        raise Unreadable(f"LEF folder {folder} holds no cell sizes")
    return cells, sites


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DIEAREA = re.compile(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", re.M)
ROW = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", re.M)

Component = collections.namedtuple("Component", "name master status x y orient")


def read_def(path):
    text = read_text(path)
    units = UNITS.search(text)
    if not units:
        raise Unreadable(f"{path} has no UNITS DISTANCE line")
    scale = float(units.group(1))

    start = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS\s*$", text, re.M)
    if not start or not end or end.start() < start.end():
        raise Unreadable(f"{path} has no COMPONENTS section")
    components = []
    for statement in text[start.end():end.start()].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise Unreadable(f"{path}: component not understood: {statement[:80]}")
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        if placement:
            status, x, y, orient = placement.groups()
            components.append(Component(name.replace("\\", ""), master, status,
                                        int(x) / scale, int(y) / scale, orient))
        else:
            components.append(Component(name.replace("\\", ""), master, "UNPLACED", 0.0, 0.0, "N"))
    if len(components) != int(start.group(1)):
        raise Unreadable(f"{path}: COMPONENTS declares {start.group(1)}, holds {len(components)}")

    rows = [(site, int(x) / scale, int(y) / scale, int(columns), int(lines),
             int(step_x or 0) / scale, int(step_y or 0) / scale)
            for site, x, y, columns, lines, step_x, step_y in ROW.findall(text)]
    die = DIEAREA.search(text)
    die = tuple(int(value) / scale for value in die.groups()) if die else None
    return components, rows, die


def block_size(path):
    _, _, die = read_def(path)
    if not die:
        raise Unreadable(f"{path} has no DIEAREA")
    return die[2] - die[0], die[3] - die[1]


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------
def footprint(component, sizes):
    width, height = sizes[component.master]
    if component.orient in ROTATED:
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def centre(component, sizes):
    left, bottom, right, top = footprint(component, sizes)
    return (left + right) / 2, (bottom + top) / 2


def core_box(rows, sites):
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise Unreadable(f"row site {site} has no LEF size")
        width, height = sites[site]
        boxes.append((x, y, x + max(columns - 1, 0) * step_x + width,
                      y + max(lines - 1, 0) * step_y + height))
    if not boxes:
        raise Unreadable("no ROW statements")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def union_area(boxes):
    # Halos of neighbouring macros can overlap, so the area is taken over a
    # grid of every box edge rather than summed box by box
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def farthest(cells, spares):
    worst, where = 0.0, None
    for x, y in cells:
        nearest = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in spares)
        if nearest > worst:
            worst, where = nearest, (x, y)
    return worst, where


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header, [("-" * width) for width in widths]] + rows]
    return lines


def check(options, say):
    failures = []
    groups_planned, limit, roles = read_plan(options.plan, options.level)
    if options.distance_um is not None:
        limit = options.distance_um

    lef = options.lef_dir or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
    sizes, sites = read_sizes(lef)
    blocks = set()
    for item in options.block:
        name, _, path = item.partition("=")
        if not path:
            raise Unreadable(f"--block {item} is not NAME=DEF")
        sizes[name] = block_size(path)
        blocks.add(name)

    components, rows, _ = read_def(options.def_file)
    if not components:
        raise Unreadable(f"{options.def_file}: COMPONENTS section is empty")
    for component in components:
        if component.status != "UNPLACED" and component.master not in sizes:
            raise Unreadable(f"{options.def_file}: master {component.master} of {component.name} has no LEF size")

    # Classes
    spares, logic, macros, unplaced = [], [], [], []
    physical = 0
    for component in components:
        if SPARE_NAME.match(component.name) or component.name.startswith("spare_"):
            spares.append(component)
        elif component.master.startswith(PHYSICAL_PREFIXES):
            physical += 1
        elif component.master.startswith(MACRO_PREFIXES) or component.master in blocks:
            macros.append(component)
        elif component.status == "UNPLACED":
            unplaced.append(component)
        else:
            logic.append(component)

    say(f"Level {options.level}: {options.def_file}")
    say(f"Plan {options.plan}: {groups_planned} groups, distance at most {limit:g} um")
    say(f"Components {len(components)}, placed standard cells {len(logic)}, spares {len(spares)}, "
        f"macros {len(macros)}, fill, tap and decap {physical}, unplaced cells {len(unplaced)}")
    say("")

    if not logic:
        failures.append(f"{options.level}: no placed standard cells")
        return failures
    if spares:
        failures += judge_spares(options, say, spares, logic, sizes, groups_planned, limit, roles)
    else:
        failures.append(f"{options.level}: no spare cells")
    report_area(options, say, spares, logic, macros, rows, sizes, sites)
    return failures


def judge_spares(options, say, spares, logic, sizes, groups_planned, limit, roles):
    failures = []
    cell_of = {role: cell for role, cell, _ in roles}
    count_of = {role: count for role, _, count in roles}

    # Spares by group and role
    members = collections.defaultdict(list)
    for spare in spares:
        match = SPARE_NAME.match(spare.name)
        if not match or match.group(2) not in cell_of:
            failures.append(f"{options.level}: {spare.name} does not name a group and a planned role")
            continue
        members[(int(match.group(1)), match.group(2))].append((int(match.group(3)), spare))
        if spare.master != cell_of[match.group(2)]:
            failures.append(f"{options.level}: {spare.name} is {spare.master}, planned {cell_of[match.group(2)]}")
        if spare.status == "UNPLACED":
            failures.append(f"{options.level}: {spare.name} is unplaced")

    groups = sorted({group for group, _ in members})
    if groups != list(range(groups_planned)):
        failures.append(f"{options.level}: groups {', '.join(f'{group:02d}' for group in groups)}, "
                        f"planned 00 to {groups_planned - 1:02d}")
    for group in groups:
        for role, _, count in roles:
            indices = sorted(index for index, _ in members.get((group, role), []))
            if indices != list(range(count)):
                held = ", ".join(str(index) for index in indices) or "none"
                failures.append(f"{options.level}: group {group:02d} {role} indices {held}, planned 0 to {count - 1}")

    say("Spare cells by role")
    tally = []
    for role, cell, count in roles:
        found = [spare for (_, member_role), entries in members.items() if member_role == role
                 for _, spare in entries]
        right = sum(spare.master == cell for spare in found)
        tally.append([role, cell, groups_planned * count, len(found), right])
    tally.append(["total", "", groups_planned * sum(count_of.values()), len(spares),
                  sum(row[4] for row in tally)])
    for line in table(["Role", "Cell", "Planned", "Found", "Right cell"], tally):
        say(line)
    say("")

    say("Group centres, um (mean of the spare cell centres)")
    rows_out = []
    for group in groups:
        centres = [centre(spare, sizes) for (member_group, _), entries in members.items() if member_group == group
                   for _, spare in entries if spare.status != "UNPLACED"]
        if centres:
            rows_out.append([f"{group:02d}", f"{sum(x for x, _ in centres) / len(centres):.3f}",
                             f"{sum(y for _, y in centres) / len(centres):.3f}", len(centres)])
        else:
            rows_out.append([f"{group:02d}", "-", "-", 0])
    for line in table(["Group", "X", "Y", "Placed"], rows_out):
        say(line)
    say("")

    # Distances
    cells = [centre(component, sizes) for component in logic]
    say(f"Largest distance from a placed standard cell to the nearest spare, um (x plus y, at most {limit:g})")
    rows_out = []
    for role, _, _ in roles:
        if role == "tie":
            continue
        targets = [centre(spare, sizes) for (_, member_role), entries in members.items() if member_role == role
                   for _, spare in entries if spare.status != "UNPLACED"]
        if not targets:
            rows_out.append([role, "-", "-", "fail"])
            failures.append(f"{options.level}: no placed {role} spare")
            continue
        worst, where = farthest(cells, targets)
        verdict = "pass" if worst <= limit else "fail"
        rows_out.append([role, f"{worst:.3f}", f"({where[0]:.3f}, {where[1]:.3f})" if where else "-", verdict])
        if worst > limit:
            failures.append(f"{options.level}: {role} spares {worst:.3f} um from a cell, at most {limit:g}")
    for line in table(["Role", "Distance", "Farthest cell", "Result"], rows_out):
        say(line)
    say("")
    return failures


def report_area(options, say, spares, logic, macros, rows, sizes, sites):
    halo_x, halo_y = options.halo
    placed = [spare for spare in spares if spare.status != "UNPLACED"]
    say(f"Spare share: {len(spares)} of {len(logic) + len(spares)} placed standard cells, "
        f"{100.0 * len(spares) / (len(logic) + len(spares)):.2f}%")
    core = core_box(rows, sites)
    halos = [clip((left - halo_x, bottom - halo_y, right + halo_x, top + halo_y), core)
             for left, bottom, right, top in (footprint(macro, sizes) for macro in macros if macro.status != "UNPLACED")]
    halos = [box for box in halos if box[2] > box[0] and box[3] > box[1]]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(halos)
    logic_area = sum(sizes[component.master][0] * sizes[component.master][1] for component in logic)
    spare_area = sum(sizes[spare.master][0] * sizes[spare.master][1] for spare in placed)
    say(f"Utilization = area of placed standard cells (fill, tap and decap left out) over the row box "
        f"less macros with their {halo_x:g} x {halo_y:g} um halos")
    for line in table(["Item", "Area um2", "Utilization"],
                      [["core less macros", f"{free:.1f}", ""],
                       ["cells without spares", f"{logic_area:.1f}", f"{100.0 * logic_area / free:.2f}%"],
                       ["spares", f"{spare_area:.1f}", f"{100.0 * spare_area / free:.3f}%"],
                       ["cells with spares", f"{logic_area + spare_area:.1f}",
                        f"{100.0 * (logic_area + spare_area) / free:.2f}%"]]):
        say(line)
    say("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--level", required=True, help="level name of the plan")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef-dir", help="platform LEF folder, $FLOW_HOME/platforms/asap7/lef by default")
    parser.add_argument("--block", action="append", default=[], help="NAME=DEF of a hard block placed in the level")
    parser.add_argument("--halo", default="0,0", help="macro halo x,y in um")
    parser.add_argument("--distance-um", type=float, help="limit in place of the plan's")
    parser.add_argument("--out", help="report file")
    options = parser.parse_args()

    lines = []

    def say(line):
        print(line)
        lines.append(line)

    try:
        options.halo = tuple(float(value) for value in options.halo.split(","))
        if len(options.halo) != 2:
            raise ValueError
    except ValueError:
        say(f"FAIL spare-report: halo {options.halo} is not x,y")
        return 1
    try:
        failures = check(options, say)
    except Unreadable as error:
        failures = [str(error)]
    except Exception as error:
        failures = [f"{options.level}: crashed: {type(error).__name__}: {error}"]
    for failure in failures:
        say(f"FAIL spare-report: {failure}")
    if not failures:
        say("PASS spare-report")
    if options.out:
        pathlib.Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
