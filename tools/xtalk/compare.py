#!/usr/bin/env python3
# ==========================================================================
# compare.py : repeater class tables for both layouts
# ==========================================================================
import collections
import csv
import sys


def load(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def group(served):
    if served.startswith("slice output evt_data"):
        return "slice outputs evt_data"
    if served.startswith("slice output"):
        return "slice outputs evt_valid, stat_*, upd_credit, scan_out"
    if served.startswith("slice input upd_"):
        return "slice inputs upd_*"
    if served.startswith(("slice input now", "slice input cfg_")):
        return "slice inputs now, cfg_*"
    if served.startswith("slice input"):
        return "slice inputs evt_credit, rst_n, scan_in"
    if served == "export SRAM pins":
        return "export SRAM pins"
    if served.startswith("input port desc") or served.startswith("output port desc"):
        return "descriptor ports"
    if served.startswith(("input port scan", "output port scan", "input port rst", "input port tick",
                          "internal scan_", "internal rst_")):
        return "scan, reset and tick ports and stages"
    if served.startswith(("input port exp", "output port exp")):
        return "export ports"
    if served == "internal top glue":
        return "spine logic, top-level cells"
    if served.startswith("internal u_"):
        return f"spine logic, {served.split()[1]}"
    return served


on, off = load(sys.argv[1]), load(sys.argv[2])
families = ("load_slew", "hold")


def table(key, title):
    counts = {(layout, family): collections.Counter(key(r) for r in rows if r["family"] == family)
              for layout, rows in (("on", on), ("off", off)) for family in families}
    names = sorted(set().union(*[c.keys() for c in counts.values()]),
                   key=lambda n: -counts[("on", "load_slew")][n] - counts[("off", "hold")][n])
    print(f"| {title} | load_slew, cures on | load_slew, cures off | hold, cures on | hold, cures off | hold change |")
    print("|---|---:|---:|---:|---:|---:|")
    for name in names:
        values = [counts[(layout, family)][name] for family in families for layout in ("on", "off")]
        print(f"| {name} | {values[0]} | {values[1]} | {values[2]} | {values[3]} | {values[3] - values[2]:+d} |")
    totals = [sum(counts[(layout, family)].values()) for family in families for layout in ("on", "off")]
    print(f"| total | {totals[0]} | {totals[1]} | {totals[2]} | {totals[3]} | {totals[3] - totals[2]:+d} |")
    print()


table(lambda r: group(r["served"]), "Served net")
table(lambda r: r["site"], "Site")
table(lambda r: r["slices"] if r["served"].startswith("slice output evt_data") else "not evt_data",
      "evt_data by driving slice")

print("| Layout | Cells | Driven wire, um | M2 | M3 | M4 | M5 | M6 | M7 |")
print("|---|---:|---:|---:|---:|---:|---:|---:|---:|")
for layout, rows in (("cures on", on), ("cures off", off)):
    for family in families:
        layers = collections.Counter()
        chosen = [r for r in rows if r["family"] == family]
        for r in chosen:
            for item in r["layers_um"].split():
                name, value = item.split("=")
                layers[name] += float(value)
        whole = sum(layers.values()) or 1
        shares = " | ".join(f"{100 * layers[f'M{n}'] / whole:.0f} %" for n in range(2, 8))
        print(f"| {layout}, {family} | {len(chosen)} | {whole:.0f} | {shares} |")
print()

print("Cures-on load_slew trees with the most repeaters:")
trees = collections.defaultdict(list)
for r in on:
    if r["family"] == "load_slew":
        trees[(r["root"], r["served"])].append(r)
for (root, served), rows in sorted(trees.items(), key=lambda item: -len(item[1]))[:3]:
    print(f"  {root} ({served}): {len(rows)} load_slew, driven nets {sum(float(r['out_len_um']) for r in rows):.0f} um in all")
for prefix in ("u_slice0/evt_data", "u_slice2/evt_data", "u_dispatch.upd_key"):
    chosen = {k: v for k, v in trees.items() if k[0].startswith(prefix)}
    if chosen:
        (root, served), rows = max(chosen.items(), key=lambda item: sum(float(r["out_len_um"]) for r in item[1]))
        lengths = ", ".join(f"{r['out_net']} {float(r['out_len_um']):.1f} um" for r in sorted(rows, key=lambda r: r["name"])[:4])
        print(f"  longest {prefix}: {root}, {len(rows)} load_slew, driven nets {sum(float(r['out_len_um']) for r in rows):.0f} um ({lengths})")
