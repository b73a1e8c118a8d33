#!/usr/bin/env python3
# ==========================================================================
# paired_netlist.py : patched synthesis with registers named as spares
# ==========================================================================
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--edits", required=True, help="edits.json of the metal path")
parser.add_argument("--spares", required=True, help="spares.txt of the metal path")
parser.add_argument("--netlist", required=True, help="netlist of the spare synthesis")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

added = [register["name"] for register in json.load(open(arguments.edits))["added_registers"]]
spare_of = {}
for line in open(arguments.spares):
    fields = line.split()
    if len(fields) >= 3 and fields[0] in added:
        spare_of[fields[0]] = fields[2]
missing = [name for name in added if name not in spare_of]
if missing:
    sys.exit("paired_netlist: no spare for " + ", ".join(missing))

# Each new register takes the name of the spare flop that the layout uses,
# so that sign-off pairs the two by name.
text = open(arguments.netlist).read()
for name, spare in spare_of.items():
    pattern = re.compile(r"(?<=\s)\\" + re.escape(name) + r" (?=\s*\()|(?<=\s)" + re.escape(name) + r"(?=\s*\()")
    text, count = pattern.subn(spare, text)
    if count != 1:
        sys.exit(f"paired_netlist: {name} found {count} times in {arguments.netlist}")
open(arguments.out, "w").write(text)
print(f"paired_netlist: {len(spare_of)} registers named as their spares")
