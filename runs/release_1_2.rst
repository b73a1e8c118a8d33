=====================================================
Release 1.2: the budget contract held from both sides
=====================================================

1. Run
======

``make signoff`` ran once from a clean clone of commit ``f73ef39``, with
the locked folder beside the checkout (limits and testbench), on six
threads. It built the slice, signed it off, built the top on that slice
GDS, signed it off, and then ran flat timing of the four instances at SS,
TT and FF in both modes, the project checks and their bad inputs, the
tests in the simulator, the test of the budget views, ``make handoff``
with its bad inputs and ``make hold-classes``. It took 71 min 6 s and ended
with exit status 0. The verdict lines were::

  SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS flat-timing: every mode and corner met; table in build/own/flat/ports.txt
  PASS scan-sim: fmc_top, 10 chains
  PASS top_slvt_share: 4.0% SLVT of 156440 cells (RVT 143843, LVT 6345, SLVT 6252), at most 32%
  PASS port_register_skew: farthest port register 24.2 ps from the joint mean (u_slice1 at SS), at most 44.45 ps
  PASS ir_drop_sum: top 1.440% + slice 0.453% = 1.893%, at most 3%
  PASS cell-list: fmc_top: 6 patterns, 24,356 logic cells
  PASS test-budget-views
  PASS hold-classes: fmc_top 1299, fmc_slice 1109 hold buffers classed, table in build/own/hold/classes.txt

The lock item passed 3 of 3 at both levels (limits and testbench), and
the record item 15 of 15 at the slice and 18 of 18 at the top. Every
project check passed, every bad input of the project checks and of the
hand-off failed as expected, and ``make handoff``, the tests and ``make
hold-classes`` ended with status 0. The slice and top GDS of the run equal
those of the working build of the same flow byte for byte. For about 25
of the 71 minutes, ``make ci`` and ``make power-report`` ran beside it on
the same machine, so the run time is longer than the run alone would
take.

2. Figures
==========

The following table compares the run with release 1.1 (commit
``6337895``, ``runs/release_1_1.rst``). Hold buffers are the instances
named ``hold*`` in the final netlists of sign-off, and placed cells are
the cells of those netlists, macros left out.

====================================  ==================  ==================
Figure                                6337895             f73ef39
====================================  ==================  ==================
Slice setup, hold (SS, FF)            +23.8, +10.1 ps     +25.8, +10.1 ps
Top setup, hold                       +18.4, +11.5 ps     +54.2, +11.5 ps
Flat setup, hold (worst mode/corner)  +28.5, +10.1 ps     +25.8, +10.1 ps
Ports over a maximum budget (flat)    8                   0
Ports below a minimum budget (flat)   0                   0
Hold buffers, slice and top           1,620, 1,775        1,109, 1,299
Placed cells, slice and top           19,294, 23,523      19,138, 24,350
Top cell area                         3,767 um2           3,803 um2
Top clock latency at SS (sign-off)    397 ps              408 ps
Top port register skew (SS, TT, FF)   9.0, 12.4, 14.7 ps  9.3, 10.6, 13.6 ps
Top SLVT share (project check)        8.7%                4.0%
Static IR drop, slice and top         0.44%, 1.44%        0.45%, 1.44%
Power at TT, workload, top and slice  15.7, 32.1-32.4 mW  15.5, 32.2-32.5 mW
Whole run (make signoff)              62 min 14 s         71 min 6 s
====================================  ==================  ==================

``make power-report`` ran on the same layouts (those of the working build,
whose GDS equal the run's), with the workload window of release 1.0, and
gave 144.8 mW for the whole design at TT against 144.7 mW at release 1.1
(``doc/power.rst``, section 11).

The whole design places 100,902 (24,350 + 4 x 19,138) cells, against
100,699 at release 1.1, and holds 5,735 (1,299 + 4 x 1,109) hold buffers,
against 8,255.

The following table gives the ports outside a budget in flat timing, by
instance. Each case is one port in one mode.

========  ==================================  ====================
Instance  Release 1.1                         Release 1.2
========  ==================================  ====================
u_slice0  none                                none
u_slice1  ``rst_n`` and ``upd_credit`` over   none
          the maximum, in both modes
u_slice2  none                                none
u_slice3  ``rst_n`` and ``upd_credit`` over   none
          the maximum, in both modes
========  ==================================  ====================

The port nearest its maximum is ``upd_credit`` of ``u_slice0``, whose
flat setup slack is 51.9 ps above that of the slice alone, and the port
nearest its minimum is ``upd_credit`` of ``u_slice2`` at FF, 21.9 ps above
it. ``rst_n`` keeps 65.7 ps to its maximum and 35.3 ps to its minimum.

3. Hold buffers by class
========================

``make hold-classes`` classified the hold buffers of both levels on the
sign-off views of the run. The following table gives the count of each
class at both releases.

========================  ===========  ===========  ================================
Class (top)               1.1          1.2          Note at 1.2
========================  ===========  ===========  ================================
Scan hops                 284          196          107 needed at FF
Slice ``evt_*``           446          0
Slice ``scan_out``        28           26           needed by the budget views only
Slice other outputs       89           33           needed by the budget views only
To slice inputs           225          315          48 of them the ``rst_n`` pads
``desc_*`` inputs         433          588          all needed at FF
``exp_ready`` input       52           53           32 needed at FF
Other inputs              26           26           all needed at FF
To SRAM inputs            66           25           5 needed at FF
Register to register      123          37           spare
No path in func mode      3            0
All                       1,775        1,299
========================  ===========  ===========  ================================

========================  ===========  ===========  ================================
Class (slice)             1.1          1.2          Note at 1.2
========================  ===========  ===========  ================================
SRAM inputs               422          146          101 needed at FF
Scan hops                 127          137          82 needed at FF
``upd_*`` and ``scan_*``  57           33           spare
inputs
``evt_*`` outputs         850          734          728 needed at FF
Register to register      164          59           15 needed at FF
All                       1,620        1,109
========================  ===========  ===========  ================================

A buffer is needed where the worst hold path through it would lack more
than the 10 ps margin without it, judged against the slice's own views.
Buffers marked as needed by the budget views only hold the slice ports to
their minimum budgets, which the slice's own views do not state. The
``desc_*`` inputs gained buffers because the top now holds its inputs from
10 ps earlier (section 4.5). No buffer sits behind the slices' ``evt_*``
outputs in this layout. Their minimum is the same as at 1.1, and the
slice branches of this tree arrive between 6 ps before and 18 ps after the
top registers that face them at FF.

4. Causes and fixes
===================

4.1 Maximum budgets in the top's views
--------------------------------------

The top's layout bounded the slice ports with three generic bounds in
``flow/top/flow.sdc``, counted from the slice's clock pin, while the
minimum budgets reached it per port through the budget views. Hold repair
could therefore pad ``upd_credit`` of the far instances for its minimum
with nothing to stop it at the maximum. The views now carry each port's
maximum as a setup check at the inputs and a late clock to output at the
outputs, placed by the reference register's arrival at SS, and the
generic bounds are gone (``doc/budgets.rst``, section 7). On the release
1.1 layout the views read ``rst_n`` of ``u_slice1`` and ``u_slice3`` at
-36.8 and -63.9 ps and ``upd_credit`` at -21.3 ps, where flat timing had
found 45.9 and 16.5 ps over. ``make test-budget-views`` cuts the maximum
of ``upd_credit`` by 100 ps in a copy of the slow view, and the routed
top's setup slack through it falls from 49.44 ps to -50.56 ps.

The views count from the reference register, so the top no longer sees the
slice's own clock to output. Under the generic bounds it did. The top of
release 1.1, rebuilt and timed in its layout's constraints, had setup
paths within 15 ps of zero under those bounds, among them
``u_slice2/evt_valid`` to ``u_export.receive_count[2][1]`` with 14.8 ps to
spare, and of that path's 600 ps bound the slice's clock to output took
444.5 ps (views of the slice built by the 1.1 flow). This is why a slice
with fewer hold buffers moved the top's margins. The slice variant of
release 1.1 that repaired hold on the routed slice only was laid out again
under the 1.1 flow (786 slice hold buffers), and the top on it missed that
bound by 7.5 ps in its layout, while sign-off read setup +24.1 ps and hold
+12.2 ps (slack only). The figures of +7.2 and +4.3 ps in the 1.1 record
came from another top layout, which was not kept.

4.2 ``rst_n``
-------------

Each slice now takes ``rst_n`` from its own copy of the second reset
stage (``rst_slice0`` to ``rst_slice3``), placed 5 um off its pin. The
window at SS is 305 to 510 ps, and at FF the minimum is 170 ps. Hold
repair's RVT buffers are about 2.6 times slower at SS than at FF with the
derates, and the first layout with the copies still ended 5 ps short of
the minimum at FF on ``u_slice1`` and ``u_slice3`` with no setup room
left at SS. The routed ECO now pads each path with SLVT buffers, whose
ratio is about 1.9, before the general repair. The following table gives
the pads of the run's layout, as the ECO read them.

========  ====  ==========  ===========
Instance  Pads  Hold (ps)   Setup (ps)
========  ====  ==========  ===========
u_slice0  12    23.1        87.4
u_slice1  14    21.7        56.0
u_slice2  10    19.5        99.6
u_slice3  12    11.3        76.8
========  ====  ==========  ===========

``make test-reset-copies`` proves by induction that every copy equals
``rst_stage2`` at every edge after the first, and, with the units cut at
their ports, that the top's ports and unit inputs equal those of the
release 1.1 top. Both proofs fail on a copy fed from ``rst_n`` and on one
fed from ``rst_stage2``. ``make test-reset-copies-full`` proves the ports
equal on the whole design with only the SRAMs and clock gate cells cut
(255 s). The locked testbench gave the same logs on both tops, line for
line, including the reset edges of ``+test=reset``.

4.3 Unused cells
----------------

The slice's routed ECO did not read the flow's list of unused cells, and
the stock floorplan step repairs setup before any stage has set the list.
That repair placed 1,065 listed cells in the slice (``INVxp67``,
``NOR2xp67``, ``HB1xp67`` and others), and the top's final layout held
808. One list, ``flow/dont_use.txt``, now serves synthesis, every layout
stage (the floorplan through a hook of its own) and both ECO sessions.
``make cell-list`` counts the listed cells in each level's final DEF
against its synthesis netlist and fails on any of kind ``never``. It
failed on the layouts built before the fix and passes on the run's.

4.4 Slice hold repair
---------------------

With the floorplan's repair kept off the listed cells, and nothing else
changed, the slice routes with 1,109 hold buffers instead of 1,620. The
classes that fell are the SRAM write data (337 to 71), register to
register (164 to 59) and the ``evt_*`` outputs (850 to 734), and the
spare ones fell from 496 to 183. The run does not isolate which effect of
the listed cells had cost the buffers. The slice's setup is +25.8 ps and
its hold +10.1 ps (+23.8 and +10.1 ps at 1.1).

4.5 Top input ports
-------------------

The top's input budgets count from the mean register arrival. In flat
timing that mean includes the slices' registers, and on the first layout
with a 7 ps ECO margin its reference came 9.4 ps before the top's own at
FF, so ``scan_in[1]`` held +6.8 ps at the top and -2.6 ps flat. The
layout now holds the top's inputs from 10 ps earlier, and the ECO margin
is 9 ps again.

5. Attempts that were not kept
==============================

The following table lists the variants that were laid out and judged but
not kept, with the figure that decided.

==========================================  =================================================
Variant                                     Result
==========================================  =================================================
Slice: hold repaired on the routed slice    786 slice hold buffers, ECO hold -1.0 ps; the
only, 1.1 flow                              floorplan fix reached 1,109 with +10.1 ps
Top: ECO hold margin 7 ps                   Top hold buffers 1,747, top hold +6.8 ps, flat
                                            hold -2.6 ps at ``scan_in[1]`` (section 4.5)
Top: router's crosstalk cures off           19,442 placed cells, but 3,607 hold buffers
Top: repeaters taken out by a setup repair  No buffer removed
with a 150 ps margin on the global routes
Top: M7 kept off the slices                 24,713 placed cells, unchanged
Top: port buffers left to repair            24,305 placed cells, unchanged
==========================================  =================================================

6. Open and unchecked
=====================

- Top placed cells are 24,350 against release 1.1's 23,523. At 1.1 the
  generic bounds kept about 1,500 paths failing on the global routes, and
  setup repair there took 1,529 repeaters out as a side effect. Without
  the bounds no path asks for that. The global route stage inserts about
  7,000 repeaters on some 6,600 nets that lie into or over the blocks, for
  the router's own crosstalk rule, which no limit asks for. Turned off,
  the top places 19,442 cells, but those repeaters had carried the hold
  delay of the slice buses and 3,607 hold buffers take their place. Three
  further attempts (section 5) left the count where it was.
- The slice's hold buffers were not pruned after routing as the top's
  early ones are. Its 183 spare buffers stay, since the count is within
  the goal and the slice layout sets the views the top is built on.
- Mutant survivors, the visit that needs three eviction entries, the
  sampled DRC windows and the power and drop estimates stand as at
  release 1.0 (``runs/release_1_0.rst``, section 5).
- No limit was found to misstate the requirements.
