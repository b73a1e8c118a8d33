#!/usr/bin/env python3
# ==========================================================================
# power_report.py : feed points, block power and the power summary
# ==========================================================================
import argparse
import json
import pathlib
import re
import sys
import tomllib

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
DROP_LIMITS = {"fmc_top": 2.5, "fmc_slice": 0.5, "sum": 3.0}
# Whole design at TT on the workload window, from release 1.4
WHOLE_LIMIT_MW = 100.0
STATEMENT_SRAM_MW = 2.0
SRAM_COUNT = 34


def fail(message):
    print(f"FAIL power report: {message}")
    sys.exit(1)


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# --------------------------------------------------------------------------
# Feed points of the top
# --------------------------------------------------------------------------
def power_sources(path):
    config = tomllib.loads(read(path))
    sources = config.get("power", {}).get("sources", {})
    included_files = config.get("include", [])
    if isinstance(included_files, str):
        included_files = [included_files]
    for included in included_files:
        sources = sources or power_sources(included)
    return sources


def write_sources(options):
    sources = power_sources(options.config)
    if not sources:
        fail(f"{options.config} has no [power] sources")
    lines = []
    for net, points in sources.items():
        for layer, x, y in points:
            lines.append(f"{net} {layer} {x} {y}")
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} feed points written to {options.out}")


# --------------------------------------------------------------------------
# Reports of one run
# --------------------------------------------------------------------------
def power_groups(path):
    groups = {}
    for line in read(path).splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
            except ValueError:
                fail(f"unparsed line in {path}: {line}")
    if set(groups) != set(GROUPS):
        fail(f"{path} lacks the groups {sorted(set(GROUPS) - set(groups))}")
    return groups


def sram_rows(path):
    rows = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[0-9.e+-]+$", fields[0]):
            rows[fields[4].replace("\\", "")] = [float(value) * 1e3 for value in fields[:4]]
    return rows


def drops(path):
    text = read(path)
    if "IR DONE" not in text:
        fail(f"{path} did not finish")
    found = {}
    for block in text.split("########## IR report #################")[1:]:
        net = re.search(r"Net\s+:\s+(\S+)", block)
        worst = re.search(r"Worstcase IR drop:\s+(\S+)", block)
        percent = re.search(r"Percentage drop\s+:\s+(\S+)", block)
        total = re.search(r"Total power\s+:\s+(\S+)", block)
        if not (net and worst and percent and total):
            fail(f"unparsed IR report in {path}")
        found[net.group(1)] = {"mv": float(worst.group(1)) * 1e3, "pct": float(percent.group(1)),
                               "power_mw": float(total.group(1)) * 1e3}
    if set(found) != {"VDD", "VSS"}:
        fail(f"{path} holds the rails {sorted(found)}, not VDD and VSS")
    return found


def activity_check(log_path, table_path):
    match = re.search(r"ACTIVITY window_ns (\S+) pins (\d+) annotated (\d+)", read(log_path))
    if not match:
        fail(f"no activity line in {log_path}")
    duration = None
    unknown = 0
    nets = 0
    for line in read(table_path).splitlines():
        if line.startswith("# duration_ps"):
            duration = int(line.split()[2])
        elif line and not line.startswith("net\t") and not line.startswith("#"):
            fields = line.split("\t")
            nets += 1
            unknown += int(fields[3]) < duration
    return {"pins": int(match.group(2)), "annotated": int(match.group(3)), "nets": nets,
            "nets_with_unknown": unknown}


def write_blocks(options):
    lines = []
    for instance in SLICES:
        total = power_groups(pathlib.Path(options.work) / f"{instance}.ir.power.rpt")["Total"][3]
        floor = float(read(pathlib.Path(options.work) / f"{instance}.ir.floor.txt").split()[0]) * 1e3
        lines.append(f"{instance} {(total + floor) / 1e3:.6e}")
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# --------------------------------------------------------------------------
# SRAM view
# --------------------------------------------------------------------------
def liberty_energies(path):
    text = read(path)
    clock = re.search(r"pin\(clk\).*?rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([0-9.]+)", text, re.S)
    clock_fall = re.search(r"pin\(clk\).*?fall_power\([^)]*\)\s*\{[^}]*values\s*\(\"([0-9.]+)", text, re.S)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.]+)", text, re.M)
    pin_energy = re.search(r"pin\(ce_in\).*?rise_power\([^)]*\)\s*\{[^}]*values\s*\(\"([0-9.]+)", text, re.S)
    units = re.search(r"leakage_power_unit\s*:\s*\"1uW\"", text) and re.search(r"capacitive_load_unit\s*\(1,pf\)", text) \
        and re.search(r"voltage_unit\s*:\s*\"1V\"", text)
    if not (clock and clock_fall and leakage and pin_energy and units):
        fail(f"the SRAM Liberty {path} is not in the expected form")
    return {"clock_rise_pj": float(clock.group(1)), "clock_fall_pj": float(clock_fall.group(1)),
            "pin_pj": float(pin_energy.group(1)), "leakage_mw": float(leakage.group(1)) / 1e3}


# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
def summary(options):
    work = pathlib.Path(options.work)
    bench = read(options.bench_log)
    if "BENCH PASS" not in bench:
        fail(f"the workload run in {options.bench_log} did not pass")
    window = re.search(r"POWER window (\d+) cycles from (\S+) to (\S+) ns", bench)
    rate = re.search(r"FIGURE desc_per_kcycle (\d+)", bench)
    if not window or not rate:
        fail(f"no window or rate in {options.bench_log}")
    cycles = int(window.group(1))
    window_ns = float(window.group(3)) - float(window.group(2))
    frequency_ghz = cycles / window_ns

    accesses = {}
    for name, reads, writes in re.findall(r"POWER sram power_bench\.tb\.dut\.(\S+) reads (\d+) writes (\d+)", bench):
        accesses[name] = (int(reads), int(writes))
    if len(accesses) != SRAM_COUNT:
        fail(f"{len(accesses)} SRAM counts in the bench log, not {SRAM_COUNT}")

    levels = {"u_top": "fmc_top"}
    levels.update({instance: "fmc_slice" for instance in SLICES})
    result = {"window": {"cycles": cycles, "ns": window_ns, "desc_per_kcycle": int(rate.group(1))},
              "commits": {"fmc_top": options.top_commit, "fmc_slice": options.slice_commit},
              "levels": {}}
    for run, level in levels.items():
        entry = {"level": level,
                 "tt": power_groups(work / f"{run}.ir.power.rpt"),
                 "ss": power_groups(work / f"{run}.ss.power.rpt"),
                 "activity": activity_check(work / f"{run}.ir.log", work / f"{run}.activity.tsv"),
                 "ir": drops(work / f"{run}.ir.log"),
                 "srams": sram_rows(work / f"{run}.ir.srams.rpt")}
        if entry["activity"]["annotated"] != entry["activity"]["pins"]:
            fail(f"{run}: {entry['activity']['pins'] - entry['activity']['annotated']} pins without activity")
        result["levels"][run] = entry

    # Whole design
    whole = [0.0, 0.0, 0.0, 0.0]
    for entry in result["levels"].values():
        whole = [a + b for a, b in zip(whole, entry["tt"]["Total"])]
    whole_ss_leakage = sum(entry["ss"]["Total"][2] for entry in result["levels"].values())
    clock = sum(entry["tt"]["Clock"][3] for entry in result["levels"].values())
    result["whole"] = {"internal_mw": whole[0], "switching_mw": whole[1], "leakage_mw": whole[2],
                       "total_mw": whole[3], "clock_mw": clock, "ss_leakage_mw": whole_ss_leakage}

    # SRAMs
    energies = liberty_energies(options.sram_liberty)
    clock_mw = (energies["clock_rise_pj"] + energies["clock_fall_pj"]) * frequency_ghz
    pins = 1 + 1 + 8 + 128
    # Full rate is one access a cycle with each input pin toggling at half
    # the cycles.
    full_rate_mw = clock_mw + 0.5 * pins * energies["pin_pj"] * frequency_ghz + energies["leakage_mw"]
    sta_srams = {}
    for run, entry in result["levels"].items():
        for name, row in entry["srams"].items():
            sta_srams[name if run == "u_top" else f"{run}.{name}"] = row[3]
    if len(sta_srams) != SRAM_COUNT:
        fail(f"{len(sta_srams)} SRAMs in the power reports, not {SRAM_COUNT}")
    read_rate = sum(reads for reads, _ in accesses.values()) / (SRAM_COUNT * cycles)
    write_rate = sum(writes for _, writes in accesses.values()) / (SRAM_COUNT * cycles)
    floor_added = sum(float(read(work / f"{run}.ir.floor.txt").split()[0]) * 1e3 for run in levels)
    # Each gated macro sees an edge only on an access, one read or write a
    # cycle at most
    gated_clock_mw = clock_mw * (read_rate + write_rate)
    result["sram"] = {"liberty": energies, "clock_mw": clock_mw, "full_rate_mw": full_rate_mw,
                      "gated_clock_mw": gated_clock_mw, "floor_added_mw": floor_added,
                      "statement_mw": STATEMENT_SRAM_MW,
                      "run_mean_mw": sum(sta_srams.values()) / SRAM_COUNT,
                      "run_total_mw": sum(sta_srams.values()),
                      "statement_total_mw": STATEMENT_SRAM_MW * SRAM_COUNT,
                      "mean_read_rate": read_rate, "mean_write_rate": write_rate,
                      "accesses": {name: {"reads": reads, "writes": writes, "mw": sta_srams.get(name)}
                                   for name, (reads, writes) in accesses.items()}}
    if any(value["mw"] is None for value in result["sram"]["accesses"].values()):
        fail("an SRAM of the bench has no row in the power reports")

    # Drop of both levels
    sums = {}
    for rail in ("VDD", "VSS"):
        top = result["levels"]["u_top"]["ir"][rail]["pct"]
        worst_slice = max(result["levels"][instance]["ir"][rail]["pct"] for instance in SLICES)
        sums[rail] = {"top_pct": top, "slice_pct": worst_slice, "sum_pct": top + worst_slice}
    result["drop"] = sums

    pathlib.Path(options.out).write_text(json.dumps(result, indent=2) + "\n")
    print_summary(result)

    misses = []
    for run, entry in result["levels"].items():
        for rail, value in entry["ir"].items():
            if value["pct"] > DROP_LIMITS[entry["level"]]:
                misses.append(f"{run} {rail} {value['pct']:.2f}% over {DROP_LIMITS[entry['level']]}%")
    for rail, value in sums.items():
        if value["sum_pct"] > DROP_LIMITS["sum"]:
            misses.append(f"{rail} summed {value['sum_pct']:.2f}% over {DROP_LIMITS['sum']}%")
    if result["whole"]["total_mw"] > WHOLE_LIMIT_MW:
        misses.append(f"whole design {result['whole']['total_mw']:.2f} mW over {WHOLE_LIMIT_MW:.0f} mW")
    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL power-report" if misses else "PASS power-report")
    sys.exit(1 if misses else 0)


def print_summary(result):
    window = result["window"]
    print(f"Window: {window['cycles']} cycles, {window['ns']:.1f} ns, {window['desc_per_kcycle']} descriptors per 1,000 cycles")
    print(f"Databases: top {result['commits']['fmc_top']}, slice {result['commits']['fmc_slice']}")
    print()
    print(f"{'Run':10} {'Internal':>9} {'Switching':>9} {'Leakage':>8} {'Total':>8} {'Clock':>7} {'Macro':>7} {'SS leak':>8} {'Share':>6}")
    whole = result["whole"]["total_mw"]
    for run, entry in result["levels"].items():
        internal, switching, leakage, total = entry["tt"]["Total"]
        print(f"{run:10} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:8.3f} "
              f"{entry['tt']['Clock'][3]:7.3f} {entry['tt']['Macro'][3]:7.3f} {entry['ss']['Total'][2]:8.3f} "
              f"{100 * total / whole:5.1f}%")
    item = result["whole"]
    print(f"{'whole':10} {item['internal_mw']:9.3f} {item['switching_mw']:9.3f} {item['leakage_mw']:8.3f} "
          f"{item['total_mw']:8.3f} {item['clock_mw']:7.3f} {'':7} {item['ss_leakage_mw']:8.3f}")
    print()
    sram = result["sram"]
    print(f"{'Group':14} {'Internal':>9} {'Switching':>9} {'Leakage':>8} {'Total':>8}")
    for group in GROUPS:
        values = [sum(entry["tt"][group][column] for entry in result["levels"].values()) for column in range(4)]
        print(f"{group:14} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} {values[3]:8.3f}")
    print()
    print(f"SRAM: ungated clock {sram['clock_mw']:.3f} mW, gated clock {sram['gated_clock_mw']:.3f} mW, "
          f"run mean {sram['run_mean_mw']:.3f} mW "
          f"(reads {sram['mean_read_rate']:.3f}, writes {sram['mean_write_rate']:.3f} per cycle), "
          f"full rate {sram['full_rate_mw']:.3f} mW, statement {sram['statement_mw']:.3f} mW")
    print(f"SRAM totals: run {sram['run_total_mw']:.2f} mW, statement at full rate {sram['statement_total_mw']:.2f} mW, "
          f"drop analysis floor adds {sram['floor_added_mw']:.2f} mW")
    print()
    for run, entry in result["levels"].items():
        for rail, value in entry["ir"].items():
            print(f"IR {run:9} {rail} {value['mv']:6.2f} mV {value['pct']:5.2f}% at {value['power_mw']:.2f} mW")
    for rail, value in result["drop"].items():
        print(f"IR sum {rail}: top {value['top_pct']:.2f}% + slice {value['slice_pct']:.2f}% = {value['sum_pct']:.2f}%")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources")
    sources.add_argument("--config", required=True)
    sources.add_argument("--out", required=True)
    blocks = commands.add_parser("blocks")
    blocks.add_argument("--work", required=True)
    blocks.add_argument("--out", required=True)
    report = commands.add_parser("summary")
    report.add_argument("--work", required=True)
    report.add_argument("--bench-log", required=True)
    report.add_argument("--sram-liberty", required=True)
    report.add_argument("--top-commit", default="unknown")
    report.add_argument("--slice-commit", default="unknown")
    report.add_argument("--out", required=True)
    options = parser.parse_args()
    {"sources": write_sources, "blocks": write_blocks, "summary": summary}[options.command](options)


if __name__ == "__main__":
    main()
