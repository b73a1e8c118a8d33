#!/usr/bin/env python3
# ==========================================================================
# hold_classes.py : hold buffer classes of both levels and corners
# ==========================================================================
import argparse
import pathlib
import statistics
import sys

FIELDS = ["record", "level", "corner", "buffer", "cell", "chain", "start_pin", "start_kind", "launch_clock_pin",
          "launch_leaf", "launch_arrival", "clock_to_output", "end_pin", "end_kind", "capture_clock_pin",
          "capture_leaf", "capture_arrival", "uncertainty", "pessimism", "margin", "slack", "hold_delay",
          "hold_buffers", "other_cells"]
NUMBERS = ["launch_arrival", "clock_to_output", "capture_arrival", "uncertainty", "pessimism", "margin", "slack",
           "hold_delay", "hold_buffers", "other_cells"]
SRAM_FIELDS = ["record", "level", "corner", "sram", "clock_early", "clock_late", "readers", "readers_late",
               "writers", "writers_early"]

# Classes of each level in table order
TOP_CLASSES = ["scan hop, same leaf", "scan hop, across leaves", "SRAM rd_out", "slice evt_*", "slice scan_out",
               "slice other outputs", "desc_* inputs", "exp_ready input", "other inputs", "to slice inputs",
               "to SRAM inputs", "to output ports", "register to register", "other"]
SLICE_INPUTS = ["upd_*", "evt_credit", "now", "cfg_*", "rst_n", "scan_*"]
SLICE_CLASSES = ["SRAM addr_in", "SRAM wd_in", "SRAM we_in", "SRAM ce_in", "SRAM w_mask_in", "SRAM other",
                 "scan hop, same leaf", "scan hop, across leaves"] + \
                [f"input {group}" for group in SLICE_INPUTS] + \
                ["output evt_*", "output other", "register to register", "other"]


def fail(message):
    print(f"FAIL hold-classes: {message}")
    sys.exit(1)


def base(pin):
    return pin.split("/")[-1].split("[")[0]


def read_results(path, level, corner):
    if not path.is_file():
        fail(f"{path} is missing")
    buffers = {}
    untimed = set()
    srams = []
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        where = f"{path}:{number}"
        if words[0] == "record":
            if words != FIELDS:
                fail(f"{where}: header not understood")
            continue
        if words[1:3] != [level, corner]:
            fail(f"{where}: not a line of {level} {corner}")
        if words[0] == "buffer" and len(words) == len(FIELDS):
            row = dict(zip(FIELDS, words))
            try:
                for name in NUMBERS:
                    row[name] = float(row[name])
            except ValueError:
                fail(f"{where}: a figure is not a number")
            if row["buffer"] in buffers:
                fail(f"{where}: {row['buffer']} given twice")
            buffers[row["buffer"]] = row
        elif words[0] == "untimed" and len(words) == 4:
            untimed.add(words[3])
        elif words[0] == "sram" and len(words) == len(SRAM_FIELDS):
            srams.append(dict(zip(SRAM_FIELDS, words)))
        elif words[0] == "end" and len(words) == 6:
            end = words
        else:
            fail(f"{where}: line not understood")
    if end is None:
        fail(f"{path} has no end line, so its session did not finish")
    if len(buffers) == 0 or int(end[3]) != len(buffers) + len(untimed):
        fail(f"{path}: {len(buffers) + len(untimed)} buffer lines, the session counted {end[3]}")

    # A few buffers may serve paths that the mode does not time. Many mean
    # the wrong constraints for the layout.
    if len(untimed) > 0.05 * (len(buffers) + len(untimed)):
        fail(f"{level} {corner}: {len(untimed)} of {len(buffers) + len(untimed)} hold buffers have no hold path "
             f"in the mode, as {sorted(untimed)[0]}")
    return buffers, srams, float(end[5]), untimed


def scan_hop(row):
    return row["start_kind"] == "register" and row["end_kind"] == "register" and base(row["end_pin"]) == "SI"


def top_class(row):
    start = base(row["start_pin"])
    start_kind, end_kind = row["start_kind"], row["end_kind"]
    if scan_hop(row):
        return "scan hop, same leaf" if row["launch_leaf"] == row["capture_leaf"] else "scan hop, across leaves"
    if start_kind == "sram" and start == "rd_out":
        return "SRAM rd_out"
    if start_kind == "slice":
        if start.startswith("evt_"):
            return "slice evt_*"
        return "slice scan_out" if start == "scan_out" else "slice other outputs"
    if start_kind == "port":
        if start.startswith("desc_"):
            return "desc_* inputs"
        return "exp_ready input" if start == "exp_ready" else "other inputs"
    if end_kind == "slice":
        return "to slice inputs"
    if end_kind == "sram":
        return "to SRAM inputs"
    if end_kind == "port":
        return "to output ports"
    if start_kind == "register" and end_kind == "register":
        return "register to register"
    return "other"


def slice_class(row):
    start, end = base(row["start_pin"]), base(row["end_pin"])
    start_kind, end_kind = row["start_kind"], row["end_kind"]
    if end_kind == "sram":
        name = f"SRAM {end}"
        return name if name in SLICE_CLASSES else "SRAM other"
    if scan_hop(row):
        return "scan hop, same leaf" if row["launch_leaf"] == row["capture_leaf"] else "scan hop, across leaves"
    if start_kind == "port":
        for group in SLICE_INPUTS:
            if start == group or (group.endswith("*") and start.startswith(group[:-1])):
                return f"input {group}"
        return "other"
    if end_kind == "port":
        return "output evt_*" if end.startswith("evt_") else "output other"
    if start_kind == "register" and end_kind == "register":
        return "register to register"
    return "other"


def mean(values):
    return statistics.fmean(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--levels", default="fmc_top,fmc_slice")
    parser.add_argument("--corners", default="FF,SS")
    parser.add_argument("--margin", required=True, type=float)
    parser.add_argument("--table", required=True, type=pathlib.Path)
    parser.add_argument("--tsv", required=True, type=pathlib.Path)
    parser.add_argument("--sram-tsv", required=True, type=pathlib.Path)
    args = parser.parse_args()
    levels = args.levels.split(",")
    corners = args.corners.split(",")
    first = corners[0]

    lines = []
    records = [["level", "class", "corner", "buffers", "endpoints", "via_cells", "spare", "deficit_mean",
                "deficit_max", "slack_mean", "slack_min", "hold_delay_mean", "tight", "need", "launch_arrival", "capture_arrival",
                "pessimism", "skew", "clock_to_output", "other_delay", "margin"]]
    sram_records = [["level", "corner", "sram", "clock_early", "clock_late", "readers", "readers_late",
                     "read_skew", "writers", "writers_early", "write_skew"]]
    summary = []
    for level in levels:
        results = {corner: read_results(args.results / f"{level}_{corner}.tsv", level, corner) for corner in corners}
        names = set(results[first][0])
        untimed = results[first][3]
        for corner in corners[1:]:
            other = set(results[corner][0])
            if other != names or results[corner][3] != untimed:
                missing = sorted((names ^ other) | (untimed ^ results[corner][3]))
                fail(f"{level}: {len(missing)} hold buffers not timed at both {first} and {corner}, as {missing[0]}")
        classify = top_class if level == "fmc_top" else slice_class
        order = TOP_CLASSES if level == "fmc_top" else SLICE_CLASSES
        classes = {name: classify(results[first][0][name]) for name in names}

        # Counts and deficits
        lines.append(f"{level}: {len(names) + len(untimed)} hold buffers, {len(names)} classed by their worst path"
                     f" at {first}")
        if untimed:
            lines.append(f"  {len(untimed)} with no hold path in the mode: {', '.join(sorted(untimed)[:6])}")
        for corner in corners:
            lines.append(f"  worst hold slack at {corner}: {results[corner][2]:.1f} ps")
        for corner in corners[1:]:
            moved = sum(1 for name in names if classify(results[corner][0][name]) != classes[name])
            lines.append(f"  {moved} buffers have a worst path at {corner} in another class")
        lines.append("  Deficit: hold buffer delay minus slack on the worst path through the buffer, an estimate"
                     " that ignores the load change (ps).")
        lines.append("  Tight: slack below that of every other corner. Need: deficit above"
                     f" -{args.margin:g} ps, the repair margin.")
        lines.append("  Spare: need at no corner. Via: paths through cells other than hold buffers.")
        lines.append("")
        head = f"  {'Class':<26}{'Buffers':>8}{'Ends':>6}{'Via':>6}{'Spare':>7}"
        for corner in corners:
            head += f"  {corner + ' deficit':>10}{'max':>7}{'slack':>7}{'buffer':>7}{'tight':>7}{'need':>6}"
        lines.append(head)
        clock_lines = []
        for name in order:
            members = sorted(buffer for buffer in names if classes[buffer] == name)
            if not members:
                continue
            ends = len({results[first][0][buffer]["end_pin"] for buffer in members})
            via = sum(1 for buffer in members if results[first][0][buffer]["other_cells"] > 0)
            spare = sum(1 for buffer in members
                        if all(results[corner][0][buffer]["hold_delay"] - results[corner][0][buffer]["slack"]
                               <= -args.margin for corner in corners))
            line = f"  {name:<26}{len(members):>8}{ends:>6}{via:>6}{spare:>7}"
            for corner in corners:
                rows = [results[corner][0][buffer] for buffer in members]
                deficits = [row["hold_delay"] - row["slack"] for row in rows]
                slacks = [row["slack"] for row in rows]
                tight = sum(1 for buffer in members
                            if all(results[corner][0][buffer]["slack"] < results[other][0][buffer]["slack"]
                                   for other in corners if other != corner))
                need = sum(1 for deficit in deficits if deficit > -args.margin)
                figures = {
                    "launch": mean([row["launch_arrival"] for row in rows]),
                    "capture": mean([row["capture_arrival"] for row in rows]),
                    "pessimism": mean([row["pessimism"] for row in rows]),
                    "skew": mean([row["capture_arrival"] + row["pessimism"] - row["launch_arrival"] for row in rows]),
                    "output": mean([row["clock_to_output"] for row in rows]),
                    "other": mean([row["capture_arrival"] + row["pessimism"] + row["uncertainty"] + row["margin"]
                                   + row["slack"] - row["launch_arrival"] - row["clock_to_output"]
                                   - row["hold_delay"] for row in rows]),
                    "margin": mean([row["margin"] for row in rows]),
                }
                line += (f"  {mean(deficits):>10.1f}{max(deficits):>7.1f}{mean(slacks):>7.1f}"
                         f"{mean([row['hold_delay'] for row in rows]):>7.1f}{tight:>7}{need:>6}")
                records.append([level, name, corner, len(members), ends, via, spare, f"{mean(deficits):.2f}",
                                f"{max(deficits):.2f}", f"{mean(slacks):.2f}", f"{min(slacks):.2f}",
                                f"{mean([row['hold_delay'] for row in rows]):.2f}", tight, need,
                                *(f"{figures[key]:.2f}" for key in ("launch", "capture", "pessimism", "skew",
                                                                     "output", "other", "margin"))])
                clock_lines.append(f"  {name:<26}{corner:>7}{figures['launch']:>9.1f}{figures['capture']:>9.1f}"
                                   f"{figures['pessimism']:>7.1f}{figures['skew']:>7.1f}{figures['output']:>10.1f}"
                                   f"{figures['other']:>7.1f}{figures['margin']:>8.1f}")
            lines.append(line)
        spare = sum(1 for name in names
                    if all(results[corner][0][name]["hold_delay"] - results[corner][0][name]["slack"] <= -args.margin
                           for corner in corners))
        lines.append(f"  {'All':<26}{len(names):>8}{'':>12}{spare:>7}")
        lines.append("")

        # Clock figures
        lines.append("  Clock figures, means over the buffers of each class (ps). A port launches from its")
        lines.append("  reference register, and its clk->out is the external delay. Skew is the capture")
        lines.append("  minus the launch arrival with the pessimism credit (CRPR) taken off, and Other the")
        lines.append("  wire and cells of the path besides the hold buffers. Margin is the hold time or the")
        lines.append("  negated minimum output delay. Deficit = skew + uncertainty + margin - clk->out - other.")
        lines.append("")
        lines.append(f"  {'Class':<26}{'Corner':>7}{'Launch':>9}{'Capture':>9}{'CRPR':>7}{'Skew':>7}{'Clk->out':>10}"
                     f"{'Other':>7}{'Margin':>8}")
        lines.extend(clock_lines)
        lines.append("")

        # SRAM clock pins
        lines.append("  SRAM clock pins against their registers (ps). Read skew is the readers' late mean minus")
        lines.append("  the early SRAM clock, write skew the late SRAM clock minus the writers' early mean,")
        lines.append("  both without the pessimism credit.")
        lines.append("")
        lines.append(f"  {'SRAM':<38}{'Corner':>7}{'Early':>8}{'Late':>8}{'Readers':>9}{'Late':>8}{'Skew':>8}"
                     f"{'Writers':>9}{'Early':>8}{'Skew':>8}")
        for corner in corners:
            for sram in results[corner][1]:
                if "-" in (sram["readers_late"], sram["writers_early"]):
                    fail(f"{level} {corner}: {sram['sram']} has no readers or no writers")
                early, late = float(sram["clock_early"]), float(sram["clock_late"])
                readers, writers = float(sram["readers_late"]), float(sram["writers_early"])
                lines.append(f"  {sram['sram']:<38}{corner:>7}{early:>8.1f}{late:>8.1f}{sram['readers']:>9}"
                             f"{readers:>8.1f}{readers - early:>8.1f}{sram['writers']:>9}{writers:>8.1f}"
                             f"{late - writers:>8.1f}")
                sram_records.append([level, corner, sram["sram"], f"{early:.2f}", f"{late:.2f}", sram["readers"],
                                     f"{readers:.2f}", f"{readers - early:.2f}", sram["writers"], f"{writers:.2f}",
                                     f"{late - writers:.2f}"])
        lines.append("")
        summary.append(f"{level} {len(names)}")

    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines))
    for path, rows in ((args.tsv, records), (args.sram_tsv, sram_records)):
        path.write_text("".join("\t".join(str(word) for word in row) + "\n" for row in rows))
    print("\n".join(lines))
    print(f"PASS hold-classes: {', '.join(summary)} hold buffers classed, table in {args.table}")


if __name__ == "__main__":
    main()
