=====================================================
Release 1.3: parked flushes as a functional ECO
=====================================================

1. Change
=========

In release 1.2 a flush that reached dispatch while another flush was
outstanding was held there, and every descriptor behind it waited, for up
to 8,227 cycles on a full cache (specification, section 8.1, 1.2 column).
Release 1.3 parks such a flush instead: ``fmc_dispatch`` takes it off the
queue with its reply, counts it in ``flush_waiting`` (3 bits), and
broadcasts it once the outstanding reply has left the reply queue, so that
passes still run one at a time and their markers never mix. The slice,
the export unit and the reply queue are unchanged. The plan is
``eco/plan.rst``, the change ``eco/rtl.patch`` (one file, 37 lines
added), its review findings E1 to E7 are in :doc:`../doc/design_review`,
section 3, and the message model holds two waiting flushes
(``make model``: 3,737,688 states, no error, seeded faults 5 to 10 caught).
A draft of the change served to develop the ECO scripts while the model
and the review ran, and the patch as committed (``9e31215``) followed
both.

The change is made on the routed top of release 1.2 as ``make`` rebuilds
it (its GDS equals release 1.2's byte for byte). ``rtl/``, ``tb/`` and the
release 1.2 scripts are unchanged, so ``make top-final`` still builds the
1.2 top, and ``make eco-final`` applies the ECO to it.

2. ECO stage
============

``make eco-final`` copies ``rtl/`` to ``build/eco`` and applies the patch,
synthesizes the copy with the flow's own script, settings, unused-cell
list and slice view, and writes the netlist of the routed 1.2 top.
``flow/eco/edits.py`` simulates both netlists bit-parallel (512 random
patterns, registers, macros and ports as named leaves, cell functions
from the kit's Liberty), so that every function that the routed top
already computes, remapped, cloned or buffered by the router's repair, is
found and reused. On the 1.2 netlist against its own routed top it finds
no changed endpoint. On the patched netlist it finds the following.

===================================  ======
Item                                 Count
===================================  ======
Changed endpoints                    112
Registers added (``flush_waiting``)  3
Gates copied from the new netlist    226
Registers removed                    0
===================================  ======

The changed endpoints are the D pins of the credit counters, the queue
count and read pointer, ``flush_outstanding``, ``reply_valid``, the 77
bits of ``reply_payload``, ``upd_flush`` and ``upd_valid``, the enable of
the broadcast clock gate and ``desc_ready`` of the ingress.
``flow/eco/eco.tcl`` then works on the routed database:

- the new gates and nets are made, the changed pins reconnected, and the
  cells of the old cones that drive nothing any more swept (210);
- every cell that was placed is locked, the new cells are put at the mean
  of their neighbours and legalized;
- each new register takes the clock leaf (``clknet_leaf_8_clk``), scan
  enable net and chain place of the nearest register on the main clock
  tree, so chain 9 (of ``u_csr.event_pulse[1]``) grows by three;
- repair runs with the router's crosstalk cures off and hold padding only
  at ends that miss the margin, so no cell outside the patch changes;
- nets whose pins or cells changed lose their wires and are routed again
  incrementally, in rounds until setup meets the margin of 15 ps.

The following table gives the rounds, from ``build/eco/fmc_top/eco.log``.

=============  ==================================================  ===========  ============
Round          Repair                                              Nets routed  Setup, hold
                                                                   again        after (ps)
=============  ==================================================  ===========  ============
Start          Release 1.2 top, this session's extraction          0            +43.9, +12.0
0              3 buffers for slew and load, 108 cells resized      553          -15.9, +11.9
               (89 of them in threshold), 13 pin swaps
1              115 buffers, 6 cells resized                        325          +43.7, +11.9
=============  ==================================================  ===========  ============

Round 0 left the fan-out of the new queue pop (79 loads) on estimated
wires, and round 1, on extracted wires, buffered it. Detailed routing
ended with no violation in both rounds. The fill was placed again, and the
frozen check finds every filler of the 1.2 top where it was. The whole
stage takes about one minute on six threads. The ECO's cells lie in the
dispatch area, within 139 to 246 um in x and 102 to 145 um in y
(``doc/fmc_top_eco.png``, ``make eco-picture``).

3. Cost
=======

The sign-off variant ``fmc_top_eco`` (``signoff/fmc_top_eco.toml``)
includes the locked top limits unchanged and the frozen table of
``signoff/fmc_top_eco.frozen.toml``, generated by
``flow/eco/frozen_table.py`` from the swept cells. It keeps ports, pins,
pin order, outline and the place of every start cell, and excepts only
the 210 swept cells. The goals of the variant bound the figures of the
frozen check as follows.

================  ======  =====  ====================================================
Figure            Run     Bound  Derivation
================  ======  =====  ====================================================
cells_added       347     365    226 copied gates, 3 registers, 118 repair buffers,
                                 and 5% for a different repair
cells_removed     210     210    The swept cones, fixed by the patch
cells_resized     0       0      No start cell may be resized
cells_moved       0       0      No start cell may move
nets_rerouted     1,271   1,335  Nets of the new cells, their neighbours' pins and the
                                 rounds, and 5%
================  ======  =====  ====================================================

The following table compares the targets of the specification on the 1.2
top and on the ECO'd top, both from the clean run of ``616d887`` (sign-off
of ``fmc_top`` and ``fmc_top_eco``, ``make eco-own-checks``, ``make
targets-check`` on the 1.2 top, and ``make power-report`` on each). The
release run of ``d305359`` gave the same figures line for line in the
sign-off reports of both tops and in flat timing.

==================================  ==================  ==================  =====================
Target                              Release 1.2         Release 1.3         Limit
==================================  ==================  ==================  =====================
Top setup, SS (sign-off)            +54.19 ps           +54.19 ps           >= 0
Top hold, FF (sign-off)             +11.50 ps           +11.50 ps           >= 0
Flat setup, hold, four slices       +25.77, +10.09 ps   +25.77, +10.09 ps   +15, +5 ps
Slice ports outside a budget        0                   0                   0
SLVT share, whole design            4.0% (6,252)        4.2% (6,572)        at most 32%
Slice port registers from the mean  24.2 ps             23.8 ps             at most 44.45 ps
Top port skew, SS/TT/FF, ps         9.33/10.65/13.57    9.35/10.60/13.54    at most 44.45 ps
Placed cells, top                   24,350              24,487
Static IR drop, summed              1.893%              1.893%              at most 3%
Descriptor rate, 2,048 flows        1000                1000                at least 990
Slice update rate                   496.1               496.1               at least 495
Die area                            115,748 um2         115,748 um2         unchanged
Standard-cell area, top             3,803.0 um2         3,817.8 um2
Power at TT, workload               144.77 mW           144.85 mW
Power at TT, sign-off estimate      152.43 mW           152.49 mW
==================================  ==================  ==================  =====================

The ECO's own cost is 320 more SLVT cells (the new gates and the repair
buffers take the fastest flavour that the repair chose, and no start cell
changed), 14.7 um2 of cell area and 0.08 mW at TT in the workload window
(the top's share rises from 15.45 to 15.53 mW). Every other figure is that
of release 1.2. The skew figure of release 1.2 comes from its own record
(``runs/release_1_2.rst``), because the clean run computes it on the ECO'd
views only. The power report of the 1.2 top was run with the fix of
``4c0cb07``, which reads the feed points from the included shared table.

``make signoff`` took 106 min for the third run, against 71 min for
release 1.2 (on another machine). The ECO stage itself takes about one
minute; the variant's sign-off takes 41 minutes, most of it in mutants and
DRC.

4. Sign-off run
===============

``make signoff`` rebuilds release 1.2, signs off the slice and the 1.2 top,
applies the ECO and signs off the variant, then runs flat timing, the
project checks, the tests, the hand-off from the ECO'd top and the hold
buffer classes. It ran three times from a clean clone with the locked
folder beside it, on six threads. The following table gives the verdicts.

=========  ========  ==========  =========  ===========  ============================================
Commit     Duration  fmc_slice   fmc_top    fmc_top_eco  Cause of the failure
=========  ========  ==========  =========  ===========  ============================================
2ba65d9    85 min    PASS (29)   PASS (30)  FAIL (22)    The patched testbench copy was not built,
                                                         so every check that reads it failed
616d887    105 min   PASS (29)   PASS (30)  FAIL (30)    record: the flush figures were missing from
                                                         ``runs/signoff.csv``
d305359    106 min   PASS (29)   PASS (30)  PASS (31)    None, and ``make signoff`` exited 0
=========  ========  ==========  =========  ===========  ============================================

The 1.2 top is signed off again in each run. In the second run the variant
passed every check but record, whose only failed item was the eleven flush
figures and goals that no earlier run had written to ``runs/signoff.csv``.
They were recorded with ``signoff run signoff/fmc_top_eco.toml --only
bench,frozen,goals --record`` on the same build (``d305359``), and no
other input changed. The third run's report lines are as follows.

  SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fmc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat-timing: every mode and corner met; table in build/eco/own/flat/ports.txt
  PASS port_register_skew: farthest port register 23.8 ps from the joint mean (u_slice1 at SS), at most 44.45 ps
  PASS handoff: 26 views, manifest in build/handoff/manifest.json
  PASS hold-classes: fmc_top 1299, fmc_slice 1109 hold buffers classed, table in build/eco/own/hold/classes.txt

Flat timing of the four slices with the ECO'd top met every mode and
corner (setup +25.77 ps at SS, hold +10.09 ps at FF, every slice port
within both budgets), and scan-sim (10 top chains, 2 slice chains), xcheck,
cell-list (24,493 top cells), the targets check, ``make tests``, ``make
eco-tests``, ``make test-own-checks``, ``make test-budget-views``, the
hand-off with its read-back tests and ``make eco-hold-classes`` (1,299 top
and 1,109 slice hold buffers, as in release 1.2) passed.

5. Flush figures
================

The following table gives the flush-hold traffic (full cache, a new flow
of slice 0 in every cycle, export always ready) before and after the
change. Release 1.2 is ``runs/flush_hold_1.rst``; release 1.3 is ``make
eco-tests`` (``fmc_flush_hold_tb`` on the patched RTL, seed 1), whose
two-flush runs hold the longest low run to that of one flush under the
same traffic (17 cycles).

==============  ==============  ==============  ==============  ==============  ====================
Cycles between  Hold, 1.2       Hold, 1.3       Longest low,    Longest low,    Second reply, 1.3
the flushes     (cycles)        (cycles)        1.2 (cycles)    1.3 (cycles)    (cycles after first
                                                                                flush)
==============  ==============  ==============  ==============  ==============  ====================
0               8,227           0               8,227           17              290,807
60,000          3,197           0               3,197           17              349,875
240,000         411             0               411             17              527,077
==============  ==============  ==============  ==============  ==============  ====================

The sign-off figures come from the flush_stall run of the ECO's top
bench, which ends with six cases of the same traffic and measures the
longest low run over 20,000 cycles after the last flush:
``bench_flush_low_single``, ``_two_0``, ``_two_60000``, ``_two_240000``,
``_three`` and ``_four`` are each 17, and the goals
``flush_low_excess_*`` (each case less the single flush) are 0 against a
maximum of 0. The port-only extra bench ``tests/flush_park`` runs the same
cases over the pass bound of 287,000 cycles, and gave 17 in each too.
Figures of an extra bench are not taken by the sign-off command, which
takes them from the design's own bench only, so the extra bench only
prints them.


6. Tests
========

The five broken copies of the patched dispatch are each caught by ``make
eco-flush-tests`` with the following lines.

====================  ==============================================================================
Copy                  First error
====================  ==============================================================================
never_counted         ERROR cycle 272868: second flush still parked 16 cycles after the first reply
                      entered the export queue
go_outstanding        ERROR cycle 68603: flush 2 broadcast with 0 earlier replies queued
park_no_reply         ERROR cycle 781501: watchdog
both_no_decrement     ERROR cycle 75317: 73 flushes broadcast, 72 sent
packet_shares_credit  ERROR cycle 272853: a packet left dispatch in the cycle in which a parked
                      flush took the broadcast
====================  ==============================================================================

``make eco-equiv`` proves the ECO's routed netlist equal to the patched
RTL with scan held off and the slices as boxes (eqcheck, 9 s), and ``make
test-eco-equiv`` sees the same proof fail against the RTL of release 1.2
(NOT-EQUIVALENT, the three new registers without partner).

``make eco-park-tests`` also asserts reset with one flush outstanding and
two or three parked (runs ``reset_three`` and ``reset_four``, commit
``0630bb4``). Both pass, with ``desc_ready`` back at D + 271 and one reply
for the flush after reset, after its 3,072 records. The following broken
copies each fail after the reset.

====================  =============  =====================================================
Copy                  Run            First error
====================  =============  =====================================================
waiting_kept          reset_three    ERROR cycle 9868: desc_ready still low at D + 271
outstanding_kept      reset_three    ERROR cycle 233143: 0 replies to the flush after the
                                     reset
markers_kept          reset_four     ERROR cycle 213199: flush reply f101 before the record
                                     of packet 0 accepted ahead of it
====================  =============  =====================================================

The two weak cases of the 1.2 record now have tests in ``make tests``.
``make test-visit-three`` holds a slice at exactly two free eviction
entries, and the copy that needs three stops its scanner (ERROR cycle 601:
due visit waited 25 cycles with 2 eviction entries free). ``make
test-active-age`` preloads records whose active ages are 16,711,680 and
16,646,145 ticks, and a copy with bit 17 of top mutant 28's compare stuck
at 0 leaves them unexpired. The sign-off mutants check still lists
survivor 28, because it runs only the sign-off benches.

7. Missed, open and unchecked
=============================

- The broken copy ``both_no_decrement`` is caught only by the test that
  reads the design (``+coincide``), not by either port-only bench.
- The reset runs of ``make eco-park-tests`` see parking only at the ports.
  A marker kept through reset is caught for slices 1 to 3 only, and the
  flush after reset runs without packet traffic.
- The message model reaches two waiting flushes, not four.
- Mutant survivors in the variant's draw: 28 of all (caught by ``make
  test-active-age`` only), 96 and 99 of the control draw (``reserve_q[1]``
  and ``iss_flush_q`` inverted in ``fmc_slice_issue.sv``, the mutants 95
  and 98 of release 1.2, proved equivalent only inside their module in
  ``runs/mutants_1.rst``). DRC runs on
  sampled windows, and power and drop are estimates.
- The skew of release 1.2 in the table of section 3 is that of its own
  record, not of this run.
