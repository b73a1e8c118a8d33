#!/usr/bin/env python3
# ==========================================================================
# best_round.py : the metal ECO session with the best setup slack
# ==========================================================================
"""Reads the FLW-0991 lines that flow/eco/metal.tcl writes after each
session and prints the folder of the session with the largest slow
setup slack after the ECO, the hold slack at the fast corner deciding
ties. A session without both lines stops the flow."""
import re
import sys

LINE = re.compile(r"FLW-0991\] after the ECO, (slow|fast): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps")

rounds = []
for folder in sys.argv[1:]:
    found = {}
    with open(folder + "/metal.log") as stream:
        for line in stream:
            match = LINE.search(line)
            if match:
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(found) != {"slow", "fast"}:
        sys.exit("best_round: %s/metal.log has no slack after the ECO at both corners" % folder)
    rounds.append((found["slow"][0], found["fast"][1], folder))
    sys.stderr.write("%s: slow setup %.1f ps, fast hold %.1f ps\n" % (folder, found["slow"][0], found["fast"][1]))
if not rounds:
    sys.exit("best_round: no session given")
best = max(rounds, key=lambda item: (item[0], item[1], -sys.argv.index(item[2])))
print(best[2])
