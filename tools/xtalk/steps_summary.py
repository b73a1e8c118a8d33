#!/usr/bin/env python3
# ==========================================================================
# steps_summary.py : summary of stage_steps.tcl's output
# ==========================================================================
"""Counts the ends of a stage_steps.tcl file, those whose largest step
lies at a register's output (a pin QN or Q), those where that step alone
exceeds the end's miss, and the pins that carry most ends. A missing,
empty or unreadable file fails."""
import collections
import sys

if len(sys.argv) != 2:
    sys.exit("usage: steps_summary.py STEPS")
rows = []
with open(sys.argv[1]) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        try:
            slack, end, start, step, pin, whole = float(fields[0]), fields[1], fields[2], float(fields[3]), fields[4], float(fields[5])
        except (IndexError, ValueError):
            sys.exit("steps_summary: %s line %d not understood: %s" % (sys.argv[1], number, line.rstrip()))
        if len(fields) != 6:
            sys.exit("steps_summary: %s line %d not understood: %s" % (sys.argv[1], number, line.rstrip()))
        rows.append((slack, end, start, step, pin, whole))
if not rows:
    sys.exit("steps_summary: %s holds no end" % sys.argv[1])
at_register = sum(1 for row in rows if row[4].endswith(("/QN", "/Q")))
alone = sum(1 for row in rows if row[3] > -row[0])
print("ends %d, largest step at a register's output %d, largest step alone over the miss %d"
      % (len(rows), at_register, alone))
largest = collections.defaultdict(float)
count = collections.Counter()
for row in rows:
    count[row[4]] += 1
    largest[row[4]] = max(largest[row[4]], row[3])
print("%6s %8s  %s" % ("ends", "step ps", "pin"))
for pin, ends in count.most_common(12):
    print("%6d %8.1f  %s" % (ends, largest[pin], pin))
