#!/usr/bin/env python3
# ==========================================================================
# best_round.py : the metal ECO session with the best setup slack
# ==========================================================================
"""Reads the FLW-0991 (plain timing) and FLW-0997 (the router's crosstalk
timing) lines that flow/eco/metal.tcl writes after each session and
prints the folder of the session whose slow setup slack, the lower of
the two timings, is the largest; the lower fast hold slack of the two
decides ties, then the plain slow setup slack, then the earlier session.
A session without all four lines stops the flow."""
import re
import sys

LINE = re.compile(r"FLW-099([17])\] after the ECO, (?:crosstalk, )?(slow|fast): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps")
TIMING = {"1": "plain", "7": "crosstalk"}

rounds = []
for folder in sys.argv[1:]:
    found = {}
    with open(folder + "/metal.log") as stream:
        for line in stream:
            match = LINE.search(line)
            if match:
                found[(TIMING[match.group(1)], match.group(2))] = (float(match.group(3)), float(match.group(4)))
    wanted = {(timing, corner) for timing in TIMING.values() for corner in ("slow", "fast")}
    if set(found) != wanted:
        missing = ", ".join("%s %s" % item for item in sorted(wanted - set(found)))
        sys.exit("best_round: %s/metal.log has no slack after the ECO for %s" % (folder, missing))
    setup = min(found[("plain", "slow")][0], found[("crosstalk", "slow")][0])
    hold = min(found[("plain", "fast")][1], found[("crosstalk", "fast")][1])
    rounds.append((setup, hold, found[("plain", "slow")][0], folder))
    sys.stderr.write("%s: slow setup %.1f ps plain, %.1f ps crosstalk; fast hold %.1f ps plain, %.1f ps crosstalk\n"
                     % (folder, found[("plain", "slow")][0], found[("crosstalk", "slow")][0],
                        found[("plain", "fast")][1], found[("crosstalk", "fast")][1]))
if not rounds:
    sys.exit("best_round: no session given")
best = max(rounds, key=lambda item: (item[0], item[1], item[2], -sys.argv.index(item[3])))
print(best[3])
