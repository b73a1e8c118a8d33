#!/usr/bin/env python3
# ==========================================================================
# xtalk_report.py : router crosstalk timing of both levels
# ==========================================================================
import argparse
import collections
import pathlib
import re
import sys

CAVEAT = ("These are the router's crosstalk estimates on the sign-off parasitics, "
          "correlated with nothing, and not a sign-off.")
MODES = ["plain", "xt_only", "aim"]
MODE_TITLES = {"plain": "Plain", "xt_only": "Crosstalk only", "aim": "Whole aim"}
CHECKS = [("SS", "setup"), ("FF", "hold")]

RESULT = re.compile(r"^RESULT (SS|FF) (\w+) +(setup|hold) +all worst (-?\d+\.\d|none) fail (\d+) "
                    r"floor (\S+) tns (\S+) worst_check (\S+)$")
END = re.compile(r"^END (SS|FF) (\w+) (setup|hold) (\d+) (-?\d+\.\d) (\S.*)$")
NETS = re.compile(r"^NETS (SS|FF) (\w+) (setup|hold) (\d+) (.*)$")
DONE = re.compile(r"^DONE xtalk-timing (\S+) (SS|FF)$")
NUMBER = re.compile(r"^[-+]?\d+(\.\d+)?$")


class Unreadable(Exception):
    pass


def read_session(path, level, corner, check, floor, end_lines):
    rc_path = pathlib.Path(str(path) + ".rc")
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    if failures:
        raise Unreadable(f"{level} {corner} session: {failures[0]}")
    if not rc_path.is_file():
        raise Unreadable(f"{rc_path} is missing")
    rc = rc_path.read_text().strip()
    if rc != "0":
        raise Unreadable(f"{level} {corner} session ended with {rc or 'no status'} ({path})")
    if not any(DONE.match(line) and DONE.match(line).groups() == (level, corner) for line in lines):
        raise Unreadable(f"{level} {corner} session has no DONE line ({path})")

    results, ends, nets = {}, collections.defaultdict(list), collections.defaultdict(list)
    for number, line in enumerate(lines, 1):
        if line.startswith("RESULT"):
            match = RESULT.match(line)
            if not match:
                raise Unreadable(f"{path} line {number} not understood: {line}")
            line_corner, mode, line_check, worst, count, line_floor, tns, worst_check = match.groups()
            if (line_corner, line_check) != (corner, check):
                raise Unreadable(f"{path} line {number}: {corner} {check} expected: {line}")
            if worst == "none":
                raise Unreadable(f"{level} {corner} {mode}: no {check} path was timed")
            if not NUMBER.match(worst_check) or abs(float(worst_check) - float(worst)) > 0.05:
                raise Unreadable(f"{level} {corner} {mode}: worst {check} {worst} against {worst_check}")
            if float(line_floor) != floor:
                raise Unreadable(f"{level} {corner} {mode}: session floor {line_floor}, check floor {floor}")
            results[mode] = (float(worst), int(count))
        elif line.startswith("END"):
            match = END.match(line)
            if not match:
                raise Unreadable(f"{path} line {number} not understood: {line}")
            ends[match.group(2)].append((float(match.group(5)), match.group(6)))
        elif line.startswith("NETS"):
            match = NETS.match(line)
            if not match:
                raise Unreadable(f"{path} line {number} not understood: {line}")
            names = re.findall(r"\{([^}]*)\}|(\S+)", match.group(5))
            nets[match.group(2)].append([braced or bare for braced, bare in names])

    for mode in MODES:
        if mode not in results:
            raise Unreadable(f"{level} {corner}: no {mode} {check} result")
    worst, count = results["xt_only"]
    listed = ends["xt_only"]
    if len(listed) != min(count, end_lines):
        raise Unreadable(f"{level} {corner} xt_only: {count} ends counted, {len(listed)} listed")
    if any(slack > floor for slack, _ in listed):
        raise Unreadable(f"{level} {corner} xt_only: an end listed above the floor")
    return results, listed, nets["xt_only"]


# --------------------------------------------------------------------------
# Neighbours and layers of path nets
# --------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def spef_coupling(path, wanted):
    names, units = {}, 1.0
    totals, coupled = {}, collections.defaultdict(collections.Counter)
    current, section = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                index, name = line.split(maxsplit=1)
                names[index] = plain(name.strip())
            elif line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                name = names.get(index, plain(index))
                current = name if name in wanted else None
                if current:
                    totals[current] = float(total) * units
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = "net"
            elif current and section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    ends = [names.get(node.split(":")[0], plain(node.split(":")[0])) for node in fields[1:3]]
                    others = [name for name in ends if name != current]
                    if others:
                        coupled[current][others[0]] += float(fields[3]) * units
    return totals, coupled


def def_layers(path, wanted):
    lengths = collections.defaultdict(collections.Counter)
    inside, current, layer, last = False, None, None, None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                name = plain(text.split()[1])
                current = name if name in wanted else None
                continue
            if not current:
                continue
            words = text.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split()
            if not words or words[0] != "NEW":
                continue
            layer, last = words[1], None
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text)
            for x, y in points:
                if last is None:
                    last = (float(x), float(y))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                lengths[current][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
    return lengths


def describe_nets(level, corner, check, paths, spef, def_path, units_per_um):
    wanted = {plain(net) for path in paths for net in path}
    totals, coupled = spef_coupling(spef, wanted)
    lengths = def_layers(def_path, wanted)
    lines = []
    for rank, path in enumerate(paths, 1):
        named = [plain(net) for net in path if plain(net) in totals]
        if not named:
            lines.append(f"  {rank}. no net of the path found in {spef}")
            continue
        net = max(named, key=lambda name: sum(coupled[name].values()))
        total = totals[net]
        share = sum(coupled[net].values())
        neighbours = ", ".join(f"{other} {value:.2f} fF" for other, value in coupled[net].most_common(3))
        layers = ", ".join(f"{layer} {length / units_per_um:.1f} um"
                           for layer, length in sorted(lengths[net].items()) if length > 0)
        lines.append(f"  {rank}. {net}: {share:.2f} of {total:.2f} fF coupled, to {neighbours or 'none'}; "
                     f"wire {layers or 'none found'}")
    return [f"Most coupled net of the {len(paths)} worst crosstalk-only {check} paths at {corner}, "
            f"from the SPEF and DEF:"] + lines


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def figure(worst, count):
    return f"{worst:+.1f} ps, {count}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=SS_LOG,FF_LOG")
    parser.add_argument("--detail", action="append", default=[], help="NAME=SPEF,DEF")
    parser.add_argument("--setup-floor", type=float, default=0.0)
    parser.add_argument("--hold-floor", type=float, default=0.0)
    parser.add_argument("--list", type=int, default=20)
    parser.add_argument("--end-lines", type=int, default=200)
    args = parser.parse_args()

    floors = {"setup": args.setup_floor, "hold": args.hold_floor}
    details = dict(item.split("=", 1) for item in args.detail)
    print(CAVEAT)
    misses = []
    for item in args.level:
        level, logs = item.split("=", 1)
        paths = logs.split(",")
        if len(paths) != 2:
            misses.append(f"{level}: two logs expected, got {logs}")
            continue

        table, listings, nets = [], [], {}
        try:
            for (corner, check), log in zip(CHECKS, paths):
                results, listed, path_nets = read_session(pathlib.Path(log), level, corner, check, floors[check],
                                                           args.end_lines)
                table.append((corner, check, results))
                worst, count = results["xt_only"]
                nets[(corner, check)] = path_nets
                if count:
                    misses.append(f"{level} {count} crosstalk-only {check} ends at {corner} below "
                                  f"{floors[check]:+.1f} ps, worst {worst:+.1f} ps")
                    listings.append((corner, check, count, listed))
        except Unreadable as error:
            print(f"\n{level}: {error}")
            misses.append(f"{level}: {error}")
            continue

        print(f"\n{level}: worst slack and ends below the floor")
        print(f"  {'Check':<10}" + "".join(f"{MODE_TITLES[mode]:>20}" for mode in MODES))
        for corner, check, results in table:
            print(f"  {corner + ' ' + check:<10}" + "".join(f"{figure(*results[mode]):>20}" for mode in MODES))
        for corner, check, count, listed in listings:
            shown = listed[:args.list]
            print(f"\n{level}: crosstalk-only {check} ends at {corner} below {floors[check]:+.1f} ps "
                  f"({len(shown)} of {count})")
            for slack, end in shown:
                print(f"  {slack:+7.1f}  {end}")
        if level in details:
            spef, def_path = details[level].split(",")
            units = 1000.0
            try:
                with open(def_path) as stream:
                    for line in stream:
                        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                        if match:
                            units = float(match.group(1))
                            break
                for corner, check, count, listed in listings:
                    print()
                    print("\n".join(describe_nets(level, corner, check, nets[(corner, check)], spef, def_path,
                                                  units)))
            except (OSError, ValueError, KeyError) as error:
                misses.append(f"{level}: nets not described: {error}")

    print()
    print(CAVEAT)
    if misses:
        print("FAIL xtalk-report: " + "; ".join(misses))
        sys.exit(1)
    print("PASS xtalk-report")


if __name__ == "__main__":
    main()
