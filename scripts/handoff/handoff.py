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
    "The mode SDC files source the sign-off command's SDC helper by its "
    "installed path. A copy of the helper, unchanged, is given beside them.",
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


def sourced_files(sdc):
    found = []
    with open(sdc) as stream:
        for line in stream:
            match = re.match(r"\s*source\s+(\S+)", line)
            if match:
                found.append(match.group(1))
    return found


# --------------------------------------------------------------------------
# View table
# --------------------------------------------------------------------------
def view_table(build, signoff):
    views = []

    def add(level, view, condition, source, target):
        views.append({"level": level, "view": view, "condition": condition,
                      "source": source, "file": f"{level}/{target}"})

    for level in LEVELS:
        folder = os.path.join(build, level)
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
        helpers = []
        for mode in MODES:
            sdc = f"constraints/{level}_{mode}.sdc"
            add(level, "SDC", mode, sdc, f"{level}_{mode}.sdc")
            if os.path.isfile(sdc):
                helpers += [path for path in sourced_files(sdc) if path not in helpers]
        for helper in helpers:
            add(level, "SDC helper", "", helper, os.path.basename(helper))
    return views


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
    views = view_table(arguments.build, arguments.signoff)
    # The final DEF of each level gives the outlines that the read-back
    # compares, and is not handed off.
    outlines = [os.path.join(arguments.build, f"{level}/results/final.def") for level in LEVELS]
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

    for level in LEVELS:
        os.makedirs(f"{arguments.out}/{level}")
    for view in views:
        shutil.copyfile(view["path"], f"{arguments.out}/{view['file']}")
        print(f"{view['file']:32s} {view['bytes']:>12,d}  {view['source']}")

    for report in reports.values():
        report.pop("inputs")
        report["report"] = report_key(report["report"], arguments.build)
    with open(f"{arguments.out}/views.json", "w") as stream:
        json.dump({"views": views, "signoff": reports}, stream, indent=1)
    print(f"collected {len(views)} views into {arguments.out}")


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
        "views": [{key: view[key] for key in ("level", "view", "condition", "file", "bytes",
                                              "sha256", "source", "signoff_run")} for view in views],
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
    lines += ["", f"{'Read-back':20s} {'Result':6s} Summary", "-" * 128]
    for entry in document["read_back"]:
        lines.append(f"{entry['name']:20s} {entry['result']:6s} {entry['summary']}")
    lines += ["", "Notes"] + [f"- {note}" for note in NOTES]
    with open(f"{arguments.out}/manifest.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.remove(f"{arguments.out}/views.json")
    print(f"PASS handoff: {len(views)} views, manifest in {arguments.out}/manifest.json")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=("collect", "manifest"))
parser.add_argument("--build", default="build")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--out", required=True)
parser.add_argument("--read-back")
arguments = parser.parse_args()
collect(arguments) if arguments.step == "collect" else manifest(arguments)
