#!/usr/bin/env python3
# ==========================================================================
# spares.py : new cells of a metal-only ECO onto free spares
# ==========================================================================
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, kit_lefs, lef_directions  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_([a-z]+)(\d+)$")


def components(path):
    """Placed instances of a DEF with their masters and lower left corners,
    in microns."""
    placed = {}
    units = 1000
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                words = line.split()
                name = words[1].replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    placed[name] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
    return placed


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="edits.json of edits.py --spares")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed database")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=80.0, help="longest patch net in um without repeaters")
    parser.add_argument("--critical", action="append", default=[],
                        help="nets on the paths below the setup aim in an earlier ECO session; once per session")
    parser.add_argument("--weight", type=float, default=4.0,
                        help="weight added to a net's length for each session that found it critical")
    arguments = parser.parse_args()

    with open(arguments.edits) as stream:
        edits = json.load(stream)
    directions = lef_directions(kit_lefs(os.environ["FLOW_HOME"], arguments.lef))
    routed = Netlist(arguments.routed, directions)
    placed = components(arguments.layout)

    # ----------------------------------------------------------------------
    # Free spares
    # ----------------------------------------------------------------------
    # A spare is free while its output is open and every input is on its
    # group's tie net.
    free = {}
    for name, (cell_type, pins) in sorted(routed.cells.items()):
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        low = "spare_g%s_low" % match.group(1)
        used = False
        for pin, net in pins.items():
            output = routed.direction(cell_type, pin) == "OUTPUT"
            if (output and net) or (not output and pin != "CLK" and net != low):
                used = True
        if used or name not in placed:
            continue
        free.setdefault(cell_type, []).append(name)

    # ----------------------------------------------------------------------
    # Wanted places
    # ----------------------------------------------------------------------
    # Each new cell wants the middle of what it connects to: the ends that
    # the patch reconnects, the other new cells where they stand, and of
    # each net that the routed top already has, its nearest pin. A net is
    # tapped where the cell stands, so a reset or enable that spans the
    # die does not pull the cell to the middle of the die.
    cells = [dict(cell, register=False) for cell in edits["cells"]]
    cells += [dict(cell, register=True) for cell in edits["added_registers"]]
    new_nets = set(edits["nets"])
    reconnect = {}
    for item in edits["reconnect"]:
        reconnect.setdefault(item["net"], []).append(item["instance"])

    def net_points(net):
        points = []
        if net in new_nets or net in ("1'b0", "1'b1"):
            return points
        for instance, _ in [routed.driver.get(net, ("PORT", None))] + routed.loads.get(net, []):
            if instance in placed and not SPARE.match(instance):
                points.append(placed[instance][1:])
        return points

    def nearest(points, point):
        return min(points, key=lambda item: distance(item, point))

    def middle(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Nets on the paths that earlier sessions left below the setup aim
    # weigh more, in the wanted places and in the swaps below, so that the
    # cells of a late cone gather where its ends are: each session that
    # found a net critical adds the weight once. A repeater's stage counts
    # as the net it repeats.
    found = {}
    for path in arguments.critical:
        with open(path) as stream:
            for net in set(re.sub(r"_stage\d+$", "", line.strip()) for line in stream if line.strip()):
                found[net] = found.get(net, 0) + 1
    critical = set(found)

    def weight(net):
        return 1.0 + arguments.weight * found.get(net, 0)

    def weighted_middle(items):
        total = sum(factor for _, factor in items)
        return (sum(p[0] * factor for p, factor in items) / total, sum(p[1] * factor for p, factor in items) / total)

    fixed = []
    taps = []
    for cell in cells:
        points = []
        sets = []
        for pin, net in cell["pins"].items():
            if net_points(net):
                sets.append((net_points(net), weight(net)))
            points += [(placed[name][1:], weight(net)) for name in reconnect.get(net, []) if name in placed]
        fixed.append(points)
        taps.append(sets)
    users = {}
    for index, cell in enumerate(cells):
        for net in cell["pins"].values():
            if net in new_nets:
                users.setdefault(net, []).append(index)

    where = [None] * len(cells)
    for _ in range(50):
        for index, cell in enumerate(cells):
            points = list(fixed[index])
            for net in cell["pins"].values():
                points += [(where[other], weight(net)) for other in users.get(net, []) if other != index and where[other]]
            guess = where[index]
            if guess is None:
                everything = [point for point, _ in points] + [point for group, _ in taps[index] for point in group]
                guess = middle(everything) if everything else None
            if guess is not None:
                points += [(nearest(group, guess), factor) for group, factor in taps[index]]
            if points:
                where[index] = weighted_middle(points)
    if any(point is None for point in where):
        raise SystemExit("spares: a new cell connects to nothing placed")

    # ----------------------------------------------------------------------
    # Assignment
    # ----------------------------------------------------------------------
    # Nearest pairs first over each cell type, so that no cell takes a
    # spare that another needs more.
    taken = {}
    short = {}
    for cell_type in sorted(set(cell["type"] for cell in cells)):
        members = [index for index, cell in enumerate(cells) if cell["type"] == cell_type]
        spares = free.get(cell_type, [])
        pairs = sorted((distance(where[index], placed[spare][1:]), index, spare)
                       for index in members for spare in spares)
        used = set()
        for length, index, spare in pairs:
            if index in taken or spare in used:
                continue
            taken[index] = (spare, length)
            used.add(spare)
        missing = len([index for index in members if index not in taken])
        if missing:
            short[cell_type] = (missing, len(members), len(spares))

    # Nearest pairs leave the cells of a chain in scattered groups. Moves to
    # free spares and swaps of like cells follow while they shorten the
    # patch's nets (half perimeter), those to the placed logic included.
    anchors = {}
    for index, cell in enumerate(cells):
        for net in cell["pins"].values():
            if net not in anchors:
                anchors[net] = net_points(net) + [placed[name][1:] for name in reconnect.get(net, []) if name in placed]

    def wire(net, spare_of):
        """Half perimeter of a patch net; for a net that the routed top
        has, the way from each spare on it to the net's nearest pin."""
        spots = [placed[spare_of[index]][1:] for index in members.get(net, []) if index in spare_of]
        if net not in new_nets and net not in ("1'b0", "1'b1") and anchors.get(net):
            # A net of the routed top takes no repeater, so a tap beyond
            # half the reach costs five times over
            taps_of = [distance(spot, nearest(anchors[net], spot)) for spot in spots]
            return sum(length + 4.0 * max(0.0, length - arguments.reach / 2) for length in taps_of)
        points = list(anchors.get(net, [])) + spots
        if len(points) < 2:
            return 0.0
        return (max(p[0] for p in points) - min(p[0] for p in points)
                + max(p[1] for p in points) - min(p[1] for p in points))

    spare_of = {index: spare for index, (spare, _) in taken.items()}
    members = {}
    for index, cell in enumerate(cells):
        for net in set(cell["pins"].values()):
            members.setdefault(net, []).append(index)

    def cost(index, spare_of):
        return sum(weight(net) * wire(net, spare_of) for net in set(cells[index]["pins"].values()))

    if not short:
        for _ in range(20):
            better = False
            for index, cell in enumerate(cells):
                used = set(spare_of.values())
                options = [spare for spare in free.get(cell["type"], []) if spare not in used]
                options += [spare_of[other] for other in spare_of if other != index and cells[other]["type"] == cell["type"]]
                for spare in sorted(options):
                    trial = dict(spare_of)
                    other = next((item for item, name in spare_of.items() if name == spare), None)
                    if other is not None:
                        trial[other] = spare_of[index]
                    trial[index] = spare
                    affected = [index] + ([other] if other is not None else [])
                    if sum(cost(item, trial) for item in affected) < sum(cost(item, spare_of) for item in affected) - 1e-6:
                        spare_of = trial
                        better = True
            if not better:
                break
        taken = {index: (spare, distance(where[index], placed[spare][1:])) for index, spare in spare_of.items()}

    # ----------------------------------------------------------------------
    # Repeaters
    # ----------------------------------------------------------------------
    # A patch net longer than the reach takes its far loads behind two free
    # spare inverters beside its driver, because a x1 spare or the spare
    # flop cannot drive it within the slew limit at SS (the flop's QN over
    # 121 um gave 351 ps, against 320).
    inverters = sorted(name for names in free.values() for name in names if SPARE.match(name).group(2) == "inverter")
    repeated = []
    if not short:
        for net in sorted(new_nets):
            driver = next((index for index, cell in enumerate(cells)
                           if cell["pins"].get("Y") == net or cell["pins"].get("QN") == net), None)
            if driver is None or wire(net, spare_of) <= arguments.reach:
                continue
            origin = placed[spare_of[driver]][1:]
            far = [(index, pin) for index, cell in enumerate(cells) for pin, name in cell["pins"].items()
                   if name == net and index != driver and distance(placed[spare_of[index]][1:], origin) > arguments.reach / 2]
            far_ends = [item for item in edits["reconnect"] if item["net"] == net and item["instance"] in placed
                        and distance(placed[item["instance"]][1:], origin) > arguments.reach / 2]
            if not far and not far_ends:
                continue
            # One inverter pair beside the driver serves up to twice the
            # reach. A longer net takes an even chain of spare inverters
            # from the groups along the line to its far loads, so that no
            # stage drives more than the reach. Far loads more than the
            # reach apart get chains of their own, so that no last stage
            # spans the way between them.
            ends = [(placed[spare_of[index]][1:], ("cell", index, pin)) for index, pin in far]
            ends += [(placed[item["instance"]][1:], ("end", item)) for item in far_ends]
            clusters = []
            remaining = sorted(ends, key=lambda end: -distance(end[0], origin))
            while remaining:
                seed = remaining[0][0]
                cluster = [end for end in remaining if distance(end[0], seed) <= arguments.reach]
                remaining = [end for end in remaining if distance(end[0], seed) > arguments.reach]
                clusters.append(cluster)
            taken_spares = set(spare_of.values())
            stage_count = 0
            for cluster in clusters:
                target = middle([end[0] for end in cluster])
                stages = max(2, 2 * int(math.ceil(distance(origin, target) / (2 * arguments.reach))))
                chain = []
                for step in range(stages):
                    share = step / float(stages) if stages > 2 else 0.0
                    point = (origin[0] + share * (target[0] - origin[0]), origin[1] + share * (target[1] - origin[1]))
                    options = sorted((distance(placed[name][1:], point), name) for name in inverters
                                     if name not in taken_spares and name not in chain)
                    if not options:
                        break
                    chain.append(options[0][1])
                if len(chain) < stages:
                    short["repeater " + net] = (stages - len(chain), stages, len(chain))
                    break
                source = net
                for spare in chain:
                    stage_count += 1
                    target_net = "%s_stage%d" % (net, stage_count)
                    edits["nets"].append(target_net)
                    cells.append({"name": "repeater_" + target_net, "type": routed.cells[spare][0],
                                  "pins": {"A": source, "Y": target_net}, "register": False})
                    spare_of[len(cells) - 1] = spare
                    taken[len(cells) - 1] = (spare, distance(placed[spare][1:], origin))
                    taken_spares.add(spare)
                    source = target_net
                for _, end in cluster:
                    if end[0] == "cell":
                        cells[end[1]]["pins"][end[2]] = source
                    else:
                        end[1]["net"] = source
                repeated.append("%s: %d far loads behind %d inverters (%s)" % (net, len(cluster), len(chain), " ".join(chain)))
            if short:
                break
    members = {}
    for index, cell in enumerate(cells):
        for net in set(cell["pins"].values()):
            members.setdefault(net, []).append(index)
    for net in edits["nets"]:
        anchors.setdefault(net, [placed[item["instance"]][1:] for item in edits["reconnect"]
                                 if item["net"] == net and item["instance"] in placed])
    for item in edits["reconnect"]:
        if item["instance"] in placed and placed[item["instance"]][1:] not in anchors[item["net"]]:
            anchors[item["net"]].append(placed[item["instance"]][1:])
    lengths_by_net = {net: wire(net, spare_of) for net in set(net for cell in cells for net in cell["pins"].values())}
    total = sum(lengths_by_net.values())
    longest = max(lengths_by_net, key=lengths_by_net.get)

    lines = ["%-34s %-22s %-24s %8s" % ("cell", "type", "spare", "um")]
    for index, cell in enumerate(cells):
        spare, length = taken.get(index, ("-", float("nan")))
        lines.append("%-34s %-22s %-24s %8.1f" % (cell["name"], cell["type"], spare, length))
    counts = {}
    for index, (spare, _) in taken.items():
        group = SPARE.match(spare).group(1)
        key = (cells[index]["type"], group)
        counts[key] = counts.get(key, 0) + 1
    lines.append("")
    lines.append("%-22s %-6s %5s" % ("type", "group", "used"))
    for (cell_type, group), number in sorted(counts.items()):
        lines.append("%-22s g%-5s %5d" % (cell_type, group, number))
    lengths = [length for _, length in taken.values()]
    if lengths:
        lines.append("")
        lines.append("spares used %d, distance mean %.1f um, largest %.1f um, patch wire %.0f um, longest net %s %.0f um"
                     % (len(lengths), sum(lengths) / len(lengths), max(lengths), total, longest, lengths_by_net[longest]))
    lines += ["repeater on " + line for line in repeated]
    if arguments.critical:
        lines.append("critical nets from %d earlier sessions %d: %s"
                     % (len(arguments.critical), len(critical),
                        " ".join("%s*%d" % (net, found[net]) for net in sorted(critical)) or "none"))
    for cell_type, (missing, wanted, spares) in sorted(short.items()):
        lines.append("short of %s: %d wanted, %d free" % (cell_type, wanted, spares))
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith(("spares used", "repeater", "short of", "critical"))))
    if short:
        raise SystemExit("spares: the change does not fit the free spares")

    # ----------------------------------------------------------------------
    # Edit list
    # ----------------------------------------------------------------------
    def word(text):
        if any(character in text for character in "{}\\"):
            raise SystemExit("spares: name %s cannot be braced" % text)
        return "{%s}" % text

    with open(arguments.tcl, "w") as stream:
        stream.write("# Generated by flow/eco/spares.py from %s\n" % os.path.basename(arguments.edits))
        stream.write("set spare_nets {\n%s}\n" % "".join("  %s\n" % word(net) for net in edits["nets"]))
        stream.write("set spare_cells {\n")
        for index, cell in enumerate(cells):
            pins = " ".join("%s %s" % (word(pin), word(net)) for pin, net in sorted(cell["pins"].items()))
            stream.write("  {%s %s {%s}}\n" % (word(taken[index][0]), word(cell["type"]), pins))
        stream.write("}\n")
        stream.write("set spare_reconnect {\n%s}\n" % "".join(
            "  {%s %s %s}\n" % (word(item["instance"]), word(item["pin"]), word(item["net"]))
            for item in edits["reconnect"]))


if __name__ == "__main__":
    main()
