#!/usr/bin/env python3
# ==========================================================================
# handoff.py : hand-off views of both levels and their manifest
# ==========================================================================
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("fmc_slice", "fmc_top")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")

NOTES = [
    "Both GDS files hold fakeram_256x128 as a cell without layout (8 in each "
    "slice, 2 in the top, 34 in all), because the SRAM has an abstract only. "
    "Its layout is merged by the receiver.",
    "The top GDS holds the slice layout as the cell fmc_slice, placed four "
    "times, with the slice's own via cells renamed.",
    "The kit has one set of extraction rules, so the SPEF of the three "
    "corners carry the same wire values.",
    "The slice timing models include its clock tree and were written from "
    "an SDC that holds the clock alone. The top applies its own driving "
    "cells, uncertainty and derates.",
    "The SDC files are self-contained, one for each mode and corner: they "
    "source nothing and call no proc of the sign-off command's SDC helper. "
    "Where the project SDC asks the helper for the port budgets' reference "
    "(at_mean_arrival), the file names the register clock pin that the "
    "helper chose on the signed-off layout at that corner, and the slice's "
    "minimum budgets are those of that corner. Each file's header names the "
    "layout and corner it was resolved from.",
    "The SDC files give sign-off's port slack with the libraries that "
    "sign-off timed with, which are the kit's but for its own copies of the "
    "sequential libraries (build/signoff/NAME/liberty/), whose clock gate "
    "CLK to GCLK fall arcs have no 'when' condition. With the kit's files "
    "as shipped, func times the same, but in shift the reference register "
    "of five of the six files gets no rising clock edge and the port "
    "budgets are left untimed.",
    "Netlists and SPEF are those that the sign-off run of each level wrote "
    "and timed. Taps, fill and decap cells are left out of the netlists.",
]


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# --------------------------------------------------------------------------
# View table
# --------------------------------------------------------------------------
def view_table(folders, signoff):
    views = []

    def add(level, view, condition, source, target):
        views.append({"level": level, "view": view, "condition": condition,
                      "source": source, "file": f"{level}/{target}"})

    for level in LEVELS:
        folder = folders[level]
        add(level, "GDS", "", f"{folder}/results/final.gds", f"{level}.gds")
        if level == "fmc_slice":
            add(level, "LEF", "", f"{folder}/abstract/fmc_slice.lef", "fmc_slice.lef")
            for corner, name in CORNERS:
                add(level, "Liberty", corner, f"{folder}/abstract/fmc_slice_{name}.lib",
                    f"fmc_slice_{name}.lib")
        add(level, "Netlist", "", f"{signoff}/{level}/layout/final.v", f"{level}.v")
        for corner, _ in CORNERS:
            add(level, "SPEF", corner, f"{signoff}/{level}/parasitics/{corner}.spef",
                f"{level}_{corner}.spef")
        # One self-contained SDC for each mode and corner, written by the
        # sdc step from the project SDC and what the helper resolved.
        for mode in MODES:
            for corner, _ in CORNERS:
                add(level, "SDC", f"{mode} {corner}", f"constraints/{level}_{mode}.sdc",
                    f"{level}_{mode}_{corner}.sdc")
                views[-1].update({"written": True, "mode": mode, "corner": corner})
    return views


# A level's build folder, under --build unless --level gives another
def level_folders(arguments):
    folders = {level: os.path.join(arguments.build, level) for level in LEVELS}
    for entry in arguments.level or []:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            fail(f"--level {entry} is not LEVEL=FOLDER with a level of {', '.join(LEVELS)}")
        folders[level] = folder
    return folders


# The sign-off report names its inputs relative to the project, with the
# build folder as build/.
def report_key(path, build):
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(build))
    if not relative.startswith(".."):
        return "build/" + relative
    relative = os.path.relpath(os.path.abspath(path))
    return os.path.abspath(path) if relative.startswith("..") else relative


# --------------------------------------------------------------------------
# Collect
# --------------------------------------------------------------------------
def collect(arguments):
    shutil.rmtree(arguments.out, ignore_errors=True)
    folders = level_folders(arguments)
    views = view_table(folders, arguments.signoff)
    # The final DEF of each level gives the outlines that the read-back
    # compares, and is not handed off.
    outlines = [os.path.join(folders[level], "results/final.def") for level in LEVELS]
    missing = [path for path in [view["source"] for view in views] + outlines
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in missing:
        print(f"FAIL handoff: {path} is missing or empty")
    if missing:
        fail("the final databases or a whole sign-off of both levels are missing; "
             "run make slice-final slice-views top-final and both sign-offs first, "
             "since this target builds no layout")

    reports = {}
    for level in LEVELS:
        path = f"{arguments.signoff}/{level}/report.json"
        if not os.path.isfile(path):
            fail(f"{path} is missing, so the views are not known to be signed off")
        with open(path) as stream:
            report = json.load(stream)
        if report.get("top") != level:
            fail(f"{path} is a report of {report.get('top')}, not {level}")
        if report.get("verdict") != "PASS":
            fail(f"sign-off of {level} reads {report.get('verdict')}, not PASS ({path})")
        if "inputs" not in report or not report["inputs"]:
            fail(f"{path} lists no inputs")
        reports[level] = {"report": path, "sha256": sha256(path), "verdict": report["verdict"],
                          "version": report.get("version"), "inputs": report["inputs"]}

    # Every view that a sign-off run read must be the file it read.
    for path in outlines:
        key = report_key(path, arguments.build)
        for level, report in reports.items():
            if key in report["inputs"] and report["inputs"][key] != sha256(path):
                fail(f"{path} differs from the file that sign-off of {level} read")
    for view in views:
        view["sha256"] = sha256(view["source"])
        view["bytes"] = os.path.getsize(view["source"])
        key = report_key(view["source"], arguments.build)
        view["signoff_run"] = []
        for level, report in reports.items():
            if key in report["inputs"]:
                if report["inputs"][key] != view["sha256"]:
                    fail(f"{view['source']} differs from the file that sign-off of {level} read")
                view["signoff_run"].append(level)
        # Netlists and SPEF are written by the run itself.
        if view["source"].startswith(os.path.join(arguments.signoff, "")):
            view["signoff_run"].append(view["level"])
        view["path"], view["source"] = view["source"], key
        # A written view keeps the hash of its source until it is written.
        if view.get("written"):
            view["source_sha256"] = view.pop("sha256")
            view.pop("bytes")

    for level in LEVELS:
        os.makedirs(f"{arguments.out}/{level}")
    for view in views:
        if view.get("written"):
            continue
        shutil.copyfile(view["path"], f"{arguments.out}/{view['file']}")
        print(f"{view['file']:32s} {view['bytes']:>12,d}  {view['source']}")

    for report in reports.values():
        report.pop("inputs")
        report["report"] = report_key(report["report"], arguments.build)
    # The final DEF of each level names the layout in the SDC headers.
    layouts = {level: {"def": report_key(path, arguments.build), "sha256": sha256(path)}
               for level, path in zip(LEVELS, outlines)}
    with open(f"{arguments.out}/views.json", "w") as stream:
        json.dump({"views": views, "signoff": reports, "layouts": layouts}, stream, indent=1)
    written = sum(1 for view in views if view.get("written"))
    print(f"collected {len(views) - written} views into {arguments.out}, {written} SDC files to be written")


# --------------------------------------------------------------------------
# Self-contained SDC
# --------------------------------------------------------------------------
# The procs of the sign-off command's SDC helper, which no hand-off SDC
# may call, and what else would tie a file to sign-off or to the project.
HELPER_PROCS = ("at_mean_arrival", "mean_clock_arrival")
TOLERANCE_PS = 0.01


def read_resolved(path):
    """The record of one resolve session: keys, helper calls, figures."""
    if not os.path.isfile(path):
        fail(f"{path} is missing, so the helper was not resolved")
    found = {"calls": [], "ports": {}, "worst": {}, "arrival": {}, "mean": {}}
    ended = False
    with open(path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] in ("level", "mode", "corner", "macros"):
                found[words[0]] = words[1]
            elif words[0] == "call":
                pairs = list(zip(words[3::2], words[4::2]))
                found["calls"].append({"command": words[1], "arguments": words[2], "words": pairs})
            elif words[0] == "mean":
                found["mean"][words[1]] = (float(words[2]), int(words[3]))
            elif words[0] == "arrival":
                found["arrival"][words[2]] = float(words[3])
            elif words[0] == "port":
                found["ports"][words[1]] = (words[2], words[3], words[4])
            elif words[0] == "worst":
                found["worst"][words[1]] = words[2]
            elif words[0] == "end":
                ended = True
    if not ended or not found["calls"] or not found["ports"]:
        fail(f"{path} is cut short or records no helper call")
    return found


def resolved_words(call):
    """What one call gave, as SDC text: words, with a pin as get_pins."""
    text = []
    for kind, value in call["words"]:
        if kind == "pin":
            if re.search(r"[{}\s]", value):
                fail(f"pin name {value!r} cannot be written in braces")
            text.append(f"[get_pins {{{value}}}]")
        else:
            text.append(value)
    return " ".join(text)


def code_of(line):
    """A line without its comment, for the checks of what a file runs."""
    return "" if line.lstrip().startswith("#") else line


def self_contained(text, path):
    """Fails on a line that sources a file, calls a helper proc or reads
    the sign-off variables."""
    for number, line in enumerate(text.splitlines(), 1):
        code = code_of(line)
        for pattern, what in ((r"(^|[\s;\[])source\s", "sources a file"),
                              (r"\b(" + "|".join(HELPER_PROCS) + r")\b", "calls a proc of the SDC helper"),
                              (r"::env\(|SIGNOFF_", "reads the environment"),
                              (r"\bby_corner\b|budget_corner", "picks budgets by corner")):
            if re.search(pattern, code):
                fail(f"{path} line {number} {what}: {line.strip()}")


def write_sdc(project, resolved, corner, header):
    """The project SDC with every helper call replaced by what it gave."""
    calls = {}
    for call in resolved["calls"]:
        key = (call["command"], call["arguments"])
        text = resolved_words(call) if call["command"] == "at_mean_arrival" else call["words"][0][1]
        if calls.setdefault(key, text) != text:
            fail(f"{call['command']} {call['arguments']} gave two answers in one session")
    budget = {"SS": 0, "TT": 1, "FF": 2}[corner]

    def helper_call(match):
        key = (match.group(1), " ".join(match.group(2).split()))
        if key not in calls:
            fail(f"{project}: [{match.group(1)} {match.group(2)}] was not called in the resolve session")
        return f"[list {calls[key]}]" if key[0] == "at_mean_arrival" else calls[key]

    lines, variables, skip = [], {}, 0
    with open(project) as stream:
        source = stream.read().splitlines()
    for line in source:
        code = code_of(line)
        if skip:
            skip -= 1
            continue
        if re.match(r"\s*source\s+\S*sdc\.tcl\s*$", code):
            lines.append("# (the sign-off SDC helper is not sourced: what it gave is written out below)")
            continue
        match = re.match(r"\s*set\s+(\w+)\s+\[at_mean_arrival\s+([^\]]+)\]\s*$", code)
        if match:
            key = ("at_mean_arrival", " ".join(match.group(2).split()))
            if key not in calls:
                fail(f"{project}: [at_mean_arrival {match.group(2)}] was not called in the resolve session")
            variables[match.group(1)] = calls[key]
            lines.append(f"# [at_mean_arrival {key[1]}] gave: {calls[key]}")
            continue
        # The slice's budgets of one corner (by_corner of the project SDC).
        if re.match(r"\s*set\s+::budget_corner\s", code):
            lines.append(f"# Minimum budgets of corner {corner} (by_corner of the project SDC, written out)")
            continue
        if re.match(r"\s*proc\s+by_corner\s+\{ss tt ff\}\s+\{\s*$", code):
            skip = 2
            continue
        for name, words in variables.items():
            line = line.replace("{*}$" + name, words)
        line = re.sub(r"\[(" + "|".join(HELPER_PROCS) + r")\s+([^\]]*)\]", helper_call, line)
        line = re.sub(r"\[by_corner\s+(\S+)\s+(\S+)\s+(\S+)\]", lambda m: m.group(budget + 1), line)
        lines.append(line)
    body = "\n".join(lines) + "\n"
    for name in variables:
        if re.search(r"\$\{?" + name + r"\b", "\n".join(code_of(line) for line in lines)):
            fail(f"{project}: ${name} is used other than as {{*}}${name}")
    return header + body


def signoff_record(signoff, level, mode, corner):
    """Reference pins, worst slacks and output port slacks (ps) that the
    sign-off run of this mode and corner wrote."""
    folder = f"{signoff}/{level}/timing/{mode}/{corner}"
    for name in ("effective.sdc", "sta.tsv"):
        if not os.path.isfile(f"{folder}/{name}"):
            fail(f"{folder}/{name} is missing, so what sign-off resolved is not known")
    with open(f"{folder}/effective.sdc") as stream:
        pins = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", stream.read())))
    worst, ports = {}, {}
    with open(f"{folder}/sta.tsv") as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if words[0] == "worst":
                worst[words[1]] = float(words[2]) * 1000
            elif words[0] == "slack" and words[3] == "1":
                side = 0 if words[1] == "max" else 1
                ports.setdefault(words[5], [None, None])[side] = float(words[4]) * 1000
    return folder, pins, worst, ports


def write_sdc_files(arguments):
    with open(f"{arguments.out}/views.json") as stream:
        collected = json.load(stream)
    views = collected["views"]
    helper_sha = sha256(arguments.helper) if os.path.isfile(arguments.helper) else None
    results = []
    for view in views:
        if not view.get("written"):
            continue
        level, mode, corner = view["level"], view["mode"], view["corner"]
        resolved = read_resolved(f"{arguments.resolved}/{level}_{mode}_{corner}.tsv")
        for key, value in (("level", level), ("mode", mode), ("corner", corner)):
            if resolved.get(key) != value:
                fail(f"the resolve record of {level} {mode} {corner} is of {key} {resolved.get(key)}")
        pins = sorted({value for call in resolved["calls"] for kind, value in call["words"] if kind == "pin"})

        # What the helper gives here must be what it gave in sign-off.
        folder, signed, worst, ports = signoff_record(arguments.signoff, level, mode, corner)
        if pins != signed:
            fail(f"the helper chose {pins} for {level} {mode} {corner}, but sign-off timed with {signed} "
                 f"({folder}/effective.sdc)")
        gaps = {}
        for side, name in (("max", "setup"), ("min", "hold")):
            gaps[f"worst {name}"] = abs(float(resolved["worst"][side]) - worst[side])
        for port, figures in ports.items():
            for side, name in ((0, "setup"), (1, "hold")):
                if figures[side] is None:
                    continue
                mine = resolved["ports"].get(port, (None, "none", "none"))[1 + side]
                gap = float("inf") if mine == "none" else abs(float(mine) - figures[side])
                gaps[f"{port} {name}"] = gap
        largest = max(gaps, key=gaps.get)
        if gaps[largest] > TOLERANCE_PS:
            fail(f"the helper session of {level} {mode} {corner} differs from sign-off by "
                 f"{gaps[largest]:.4f} ps at {largest} ({folder}/sta.tsv)")

        netlist = next(v for v in views if v["level"] == level and v["view"] == "Netlist")
        spef = next(v for v in views if v["level"] == level and v["view"] == "SPEF" and v["condition"] == corner)
        layout = collected["layouts"][level]
        report = collected["signoff"][level]
        lines = [
            "# " + "=" * 74,
            f"# {os.path.basename(view['file'])} : hand-off constraints of {level}, mode {mode}, corner {corner}",
            "# " + "=" * 74,
            "# Self-contained: this file sources nothing and calls no proc of the",
            "# sign-off command's SDC helper. make handoff wrote it from",
            f"# {view['source']} (sha256 {view['source_sha256'][:12]}), the file that sign-off",
            "# read, with each helper call replaced by what the helper gave on the",
            "# signed-off layout:",
            f"#   level    {level}, sign-off {report['verdict']} ({report['report']}, sha256 {report['sha256'][:12]})",
            f"#   layout   {layout['def']} (sha256 {layout['sha256'][:12]})",
            f"#   netlist  {netlist['file']} = {netlist['source']} (sha256 {netlist['sha256'][:12]})",
            f"#   SPEF     {spef['file']} = {spef['source']} (sha256 {spef['sha256'][:12]})",
            f"# Resolved at corner {corner} alone (SIGNOFF_CORNER={corner}, SIGNOFF_MODE={mode}), in",
            "# one OpenROAD session of that corner as sign-off reads the SDC: the",
            "# libraries that sign-off timed with, the LEF, this netlist and SPEF,",
            "# 'set clock_tree_built 1' and the helper"
            + (f" {arguments.helper} (sha256 {helper_sha[:12]}):" if helper_sha else f" {arguments.helper}:"),
        ]
        for call in resolved["calls"]:
            lines.append(f"#   [{call['command']} {call['arguments']}] = {resolved_words(call)}")
        for clock, (mean, count) in resolved["mean"].items():
            for pin in pins:
                if pin in resolved["arrival"]:
                    lines.append(f"#   {pin} is the clock pin nearest the mean arrival of {clock}:")
                    lines.append(f"#   {resolved['arrival'][pin]:.2f} ps against {mean:.2f} ps over {count} registers.")
        record = f"{os.path.dirname(report['report'])}/timing/{mode}/{corner}"
        lines += [
            f"# Sign-off timed {mode} at {corner} with the same reference pin",
            f"# ({record}/effective.sdc), and this file gives its port slack.",
        ]
        if level == "fmc_slice":
            lines.append(f"# The minimum port budgets are those of corner {corner}.")
        lines += [
            "# The helper picks the register nearest the mean arrival at the corner",
            "# timed, which is another register at each corner, so each corner has",
            "# its own file. The file holds for this layout and corner only.",
            "",
        ]
        text = write_sdc(view["path"], resolved, corner, "\n".join(lines) + "\n")
        self_contained(text, view["file"])
        target = f"{arguments.out}/{view['file']}"
        with open(target, "w") as stream:
            stream.write(text)
        view["sha256"], view["bytes"] = sha256(target), os.path.getsize(target)
        view["resolved"] = {"corner": corner, "pins": pins, "signoff_gap_ps": round(gaps[largest], 4),
                            "signoff_compared": len(gaps)}
        results.append({"level": level, "mode": mode, "corner": corner, "pins": pins,
                        "setup": resolved["worst"]["max"], "hold": resolved["worst"]["min"],
                        "compared": len(gaps), "gap": gaps[largest]})
        print(f"{view['file']:32s} {view['bytes']:>12,d}  {view['source']} at {corner}: reference pin "
              f"{', '.join(pins)}; as sign-off within {gaps[largest]:.4f} ps at {len(gaps)} figures")
    collected["resolved"] = results
    with open(f"{arguments.out}/views.json", "w") as stream:
        json.dump(collected, stream, indent=1)
    print(f"wrote {len(results)} self-contained SDC files into {arguments.out}")


# --------------------------------------------------------------------------
# Manifest
# --------------------------------------------------------------------------
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def read_back_results(folder):
    path = f"{folder}/summary.tsv"
    if not os.path.isfile(path):
        fail(f"{path} is missing, so the views were not read back")
    results = []
    with open(path) as stream:
        for line in stream:
            name, result, summary = line.rstrip("\n").split("\t", 2)
            results.append({"name": name, "result": result, "summary": summary})
    if not results or any(entry["result"] != "PASS" for entry in results):
        fail(f"a read-back did not pass, see {path}")
    return results


def manifest(arguments):
    with open(f"{arguments.out}/views.json") as stream:
        collected = json.load(stream)
    views = collected["views"]
    for view in views:
        path = f"{arguments.out}/{view['file']}"
        if view.get("written") and "sha256" not in view:
            fail(f"{path} was not written, run the sdc step first")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        if sha256(path) != view["sha256"]:
            fail(f"{path} differs from its source {view['source']}")

    # The three corners of one level share one extraction.
    for level in LEVELS:
        hashes = {view["sha256"] for view in views if view["level"] == level and view["view"] == "SPEF"}
        if len(hashes) != 1:
            NOTES.append(f"The SPEF of {level} differ between corners.")

    status = git("status", "--porcelain", "--untracked-files=no")
    document = {
        "design": "Cenote-FMC",
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(status.strip()),
        "changed_files": len(status.splitlines()),
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "signoff": collected["signoff"],
        "views": [{key: view[key] for key in ("level", "view", "condition", "file", "bytes", "sha256",
                                              "source", "source_sha256", "signoff_run", "resolved")
                   if key in view} for view in views],
        "read_back": read_back_results(arguments.read_back),
        "notes": NOTES,
    }
    with open(f"{arguments.out}/manifest.json", "w") as stream:
        json.dump(document, stream, indent=1)
        stream.write("\n")

    lines = [
        "Cenote-FMC hand-off",
        "",
        f"Commit      {document['commit']}" + ("  (tree dirty, "
            f"{document['changed_files']} tracked files changed)" if document["dirty"] else "  (clean)"),
        f"Written     {document['written']}",
    ]
    for level, report in collected["signoff"].items():
        lines.append(f"Sign-off    {level:10s} {report['verdict']}  {report['report']}  sha256 {report['sha256']}")
    lines += ["", f"{'File':32s} {'View':10s} {'Corner/mode':11s} {'Bytes':>12s}  SHA-256", "-" * 128]
    for view in views:
        lines.append(f"{view['file']:32s} {view['view']:10s} {view['condition']:11s} "
                     f"{view['bytes']:>12,d}  {view['sha256']}")
    lines += ["", "SDC files, each from the project SDC of its mode and the reference pin that the sign-off "
              "SDC helper chose at its corner", f"{'File':32s} Reference pin, and the largest gap to the "
              "sign-off figures of the mode and corner (worst slack, slack of each output port)", "-" * 128]
    for view in views:
        if view.get("written"):
            lines.append(f"{view['file']:32s} {', '.join(view['resolved']['pins'])}, within "
                         f"{view['resolved']['signoff_gap_ps']:.4f} ps at {view['resolved']['signoff_compared']} figures")
    lines += ["", f"{'Read-back':28s} {'Result':6s} Summary", "-" * 128]
    for entry in document["read_back"]:
        lines.append(f"{entry['name']:28s} {entry['result']:6s} {entry['summary']}")
    lines += ["", "Notes"] + [f"- {note}" for note in NOTES]
    with open(f"{arguments.out}/manifest.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.remove(f"{arguments.out}/views.json")
    print(f"PASS handoff: {len(views)} views, manifest in {arguments.out}/manifest.json")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("collect", "sdc", "manifest"))
parser.add_argument("--build", default="build")
parser.add_argument("--level", action="append", help="LEVEL=FOLDER in place of BUILD/LEVEL")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--out", required=True)
parser.add_argument("--resolved")
parser.add_argument("--helper", default="/opt/signoff/sdc.tcl")
parser.add_argument("--read-back")
arguments = parser.parse_args()
{"collect": collect, "sdc": write_sdc_files, "manifest": manifest}[arguments.step](arguments)
