#!/usr/bin/env python3
# ==========================================================================
# classify.py : repeater classes by served net, site and layer
# ==========================================================================
import collections
import re
import sys

dump_path, def_path, out_path = sys.argv[1:4]

blocks, ports, cells = {}, [], []
with open(dump_path) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = [float(v) for v in fields[1:5]]
        elif fields[0] == "block":
            blocks[fields[1]] = (fields[2], [float(v) for v in fields[3:7]])
        elif fields[0] == "port" and fields[1] not in ("VDD", "VSS"):
            ports.append((fields[1], float(fields[3]), float(fields[4])))
        elif fields[0] == "cell":
            cells.append(fields)

slices = {name: box for name, (master, box) in blocks.items() if master == "fmc_slice"}
srams = {name: box for name, (master, box) in blocks.items() if master.startswith("fakeram")}


def bus(name):
    name = name.replace("\\", "")
    return re.sub(r"\[\d+\]", "", name)


def slice_pin(terminal):
    match = re.match(r"(u_slice\d)/(.+)", terminal.replace("\\", ""))
    return (match.group(1), bus(match.group(2))) if match else None


def module(terminal):
    name = terminal.replace("\\", "")
    match = re.match(r"(u_[a-z]+)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"(scan_\w+?_q|rst_stage\d*)", name)
    return match.group(1) if match else "top glue"


# --------------------------------------------------------------------------
# Served net class
# --------------------------------------------------------------------------
def net_class(kind, terminal, sinks):
    source = slice_pin(terminal) if kind == "pin" else None
    if source:
        return f"slice output {source[1]}", source[0]
    slice_loads = collections.Counter()
    for sink in sinks:
        pin = slice_pin(sink.split(":")[0])
        if pin:
            slice_loads[pin] += 1
    if slice_loads:
        names = sorted({pin[1] for pin in slice_loads})
        where = sorted({pin[0] for pin in slice_loads})
        return f"slice input {'/'.join(names)}", ",".join(where)
    if kind == "port":
        return f"input port {bus(terminal)}", ""
    out_ports = sorted({bus(sink[5:]) for sink in sinks if sink.startswith("port:")})
    if out_ports:
        return f"output port {'/'.join(out_ports)}", ""
    if "fakeram" in terminal or any("fakeram" in sink for sink in sinks) or \
            any("u_ram/" in sink for sink in sinks) or "u_ram/" in terminal:
        return "export SRAM pins", ""
    return f"internal {module(terminal)}", ""


# --------------------------------------------------------------------------
# Site class
# --------------------------------------------------------------------------
def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


gap_middle = (max(box[2] for box in slices.values() if box[0] < 10) +
              min(box[0] for box in slices.values() if box[0] > 10)) / 2


def site_class(x, y):
    for name, box in slices.items():
        if inside(box, x, y):
            return f"over {name}"
    if min(abs(x - px) + abs(y - py) for _, px, py in ports) < 10.0:
        return "at ports"
    for box in srams.values():
        if inside(box, x, y, 5.0):
            return "at export SRAMs"
    top = min(box[1] for box in slices.values() if box[1] > 50)
    bottom = max(box[3] for box in slices.values() if box[3] < 150)
    right = max(box[2] for box in slices.values())
    if x > right:
        return "east export area"
    if bottom < y < top:
        half = "west" if x < gap_middle else "east"
        if min(y - bottom, top - y) < 5.0:
            return f"channel {half}, at slice edge"
        return f"channel {half}, middle"
    left_edge = max(box[2] for box in slices.values() if box[0] < 10)
    right_start = min(box[0] for box in slices.values() if box[0] > 10)
    if left_edge < x < right_start:
        return "gap between slices"
    return "die edge"


# --------------------------------------------------------------------------
# Layer lengths of served nets
# --------------------------------------------------------------------------
wanted = {cell[6] for cell in cells}
layers = collections.defaultdict(collections.Counter)
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
with open(def_path) as stream:
    in_nets, current = False, None
    for line in stream:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1]
            current = current if current in wanted else None
            continue
        if current is None:
            continue
        match = re.match(r"(?:\+ ROUTED|NEW)\s+(M\d+)\s+(.*)", text)
        if not match or "VIA" in match.group(2).split(")")[-1]:
            continue
        coordinates = point.findall(match.group(2))
        if len(coordinates) < 2:
            continue
        (x0, y0), (x1, y1) = coordinates[:2]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        layers[current][match.group(1)] += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
rows = []
for cell in cells:
    name, master, x, y, in_net, out_net, in_len, out_len, kind, terminal, root_net, count = cell[1:13]
    sinks = cell[13].split(" ") if len(cell) > 13 and cell[13] else []
    family = "load_slew" if name.startswith("load_slew") else "hold" if name.startswith("hold") else "other"
    served, where = net_class(kind, terminal, sinks)
    site = site_class(float(x), float(y))
    lengths = layers.get(out_net, {})
    rows.append(dict(name=name, family=family, master=master, x=float(x), y=float(y), served=served,
                     slices=where, site=site, out_net=out_net, in_net=in_net, root=terminal.replace("\\", ""),
                     out_len=float(out_len), in_len=float(in_len), loads=int(count), layers=lengths))

with open(out_path, "w") as out:
    out.write("name\tfamily\tmaster\tx\ty\tserved\tslices\tsite\tout_net\tout_len_um\tin_len_um\troot\tloads\tlayers_um\n")
    for row in rows:
        layer_text = " ".join(f"{k}={v / 1000:.1f}" for k, v in sorted(row["layers"].items()))
        out.write("\t".join(str(v) for v in (row["name"], row["family"], row["master"], row["x"], row["y"],
                  row["served"], row["slices"], row["site"], row["out_net"], row["out_len"], row["in_len"],
                  row["root"], row["loads"], layer_text)) + "\n")

for family in ("load_slew", "hold"):
    chosen = [row for row in rows if row["family"] == family]
    print(f"== {family}: {len(chosen)}")
    print("-- by served net")
    for key, count in collections.Counter(r["served"] for r in chosen).most_common():
        print(f"{count:6d}  {key}")
    print("-- by site")
    for key, count in collections.Counter(r["site"] for r in chosen).most_common():
        print(f"{count:6d}  {key}")
    print("-- served net by slice")
    for key, count in sorted(collections.Counter((r["served"], r["slices"]) for r in chosen if r["slices"]).items()):
        print(f"{count:6d}  {key[0]} | {key[1]}")
    print("-- longest driven nets")
    for r in sorted(chosen, key=lambda r: -r["out_len"])[:4]:
        print(f"   {r['name']} {r['master']} ({r['x']:.1f}, {r['y']:.1f}) drives {r['out_net']} {r['out_len']:.1f} um, "
              f"root {r['root']}, {r['served']}")
    print("-- served net by site (top 25)")
    for key, count in collections.Counter((r["served"], r["site"]) for r in chosen).most_common(25):
        print(f"{count:6d}  {key[0]} | {key[1]}")
    print("-- driven-net wire by layer (um), share")
    total = collections.Counter()
    for r in chosen:
        total.update(r["layers"])
    whole = sum(total.values()) or 1
    print("   " + "  ".join(f"{k}={v / 1000:.0f} ({100 * v / whole:.0f}%)" for k, v in sorted(total.items())))
    print("-- driven-net wire by layer per served class, top-layer share M5+")
    per = collections.defaultdict(collections.Counter)
    for r in chosen:
        per[r["served"]].update(r["layers"])
    for key, counter in sorted(per.items(), key=lambda item: -sum(item[1].values()))[:12]:
        whole = sum(counter.values()) or 1
        high = sum(v for k, v in counter.items() if int(k[1:]) >= 5)
        print(f"   {key:50s} wire {whole / 1000:9.0f} um  M5+ {100 * high / whole:3.0f}%  mean {whole / 1000 / max(1, sum(1 for r in chosen if r['served'] == key)):6.1f} um")
