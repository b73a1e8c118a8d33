===================================================
Release 1.0: one make signoff, both levels and flat
===================================================

1. Run
======

``make signoff`` ran once from a clean clone of commit ``6957e96``, with the
locked limits beside the checkout, on six threads (``THREADS`` of
``tools/tools.mk``). It built the slice, signed it off, built the top on
that slice GDS, signed it off, then ran flat timing of the four instances
at SS, TT and FF in both modes, the project checks, the tests in the
simulator and ``make handoff``. It took 45 min 33 s and ended with exit
status 0. The verdict lines were::

  SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS flat-timing: every mode and corner met; table in build/own/flat/ports.txt
  PASS scan-sim: fmc_slice, 2 chains
  PASS scan-sim: fmc_top, 10 chains
  PASS xcheck: no unknown control output after reset
  PASS port_register_skew: farthest port register 19.9 ps from the joint mean (u_slice0 at SS), at most 44.45 ps
  PASS ir_drop_sum: top 1.441% + slice 0.439% = 1.880%, at most 3%

The lock item compared the checkout with the locked limits at both levels
(``PASS lock 2 of 2``), and the record item matched ``runs/signoff.csv``
(18 of 18 at the top). Every other targets-check line (utilization, SLVT
share, pin sides, macro orientation, channel width) passed, as did the
overflow, counter wrap and flush hold tests with every broken copy caught.
The layouts of this commit had been built once before, in a trial
worktree at the same thread count: the slice and top GDS of the two builds
are equal byte for byte, since the GDS header dates are now cleared
(``scripts/gds_fixed_dates.py``).

2. Figures
==========

The following table compares the run with the last passing whole runs of
each level (slice ``f137cb8``, top ``980488f`` on that slice) and with the
flat timing of those layouts (``runs/flat_timing_2.rst``).

====================================  ==================  ==================
Figure                                Before              6957e96
====================================  ==================  ==================
Slice setup, hold (SS, FF)            +48.7, +10.3 ps     +23.8, +10.1 ps
Top setup, hold                       +20.5, +4.3 ps      +19.2, +6.5 ps
Flat setup, hold (worst mode/corner)  +28.9, -3.45 ps     +24.7, +6.5 ps
Slice clock latency at SS             328 ps              187 ps
Slice tree depth, buffers             7 to 8, 334         5 to 6, 275
Top register mean at SS, FF (CTS)     609, 341 ps         379, 249 ps
Top clock latency at SS (sign-off)    634 ps              452 ps
Slices against the top mean (CTS)     -1.9 to +7.4 SS,    +17 to +25 SS,
                                      -13.4 to -1.7 FF    +11 to +12 FF (aimed)
Port register skew, slice and top     15.9, 9.1 ps        17.4, 9.9 ps
Hold buffers, slice and top           1,200, 5,531        1,620, 6,033
Placed cells, slice and top           18,659, 29,225      19,294, 27,426
Synthesized cells, slice and top      14,717, 12,687      14,820, 12,290
Top SLVT share (project check)        2.2% at placement   7.9% routed
Static IR drop, slice and top         0.40%, 1.44%        0.44%, 1.44%
Power, top with slices (sign-off)     152.0 mW            152.9 mW
Top mutants, all and control          28 of 30, 18 of 20  29 of 30, 18 of 20
====================================  ==================  ==================

Hold buffers are the instances named by hold repair (``hold*``) in each
final netlist of sign-off; buffers that later repair renamed or removed are
not counted.
The whole design places 27,426 + 4 x 19,294 = 104,602 cells against the
statement's estimate of about 112,000.

3. Causes and fixes
===================

The slice tree was seven to eight levels of RVT BUFx12 at 35 to 68 ps each,
with the clock gates at the fourth level and two levels below them, so
the ungated registers were padded to match. Built of SLVT BUFx12 the tree
has five to six levels and 187 ps, and the top's tree of the same cell
dropped from 609 to 379 ps at the clock-tree stage. Branches of the same
buffer, chosen for the worse of SS and FF, keep the four slices within
1 ps of each other at both corners (the BUFx2 delay cell of the old
branches left two slices 13 ps early at FF). The routed register tree
reaches its registers later against the branches than its estimate, so
the branches aim 20 ps (SS) and 14 ps (FF) after the mean. Without that,
the flat mean fell before the top's port registers and flat hold at
``desc_data`` missed by 6.2 ps at FF in a trial of the same flow.

The top's remaining hold buffers were classified by the endpoints they
drive, in the trial layout with the same trees: 2,252 feed scan inputs of
neighbours on different clock leaves, 1,741 the export skid and output
registers behind the export SRAMs' read data, 928 the receive registers
behind the slices' eviction outputs, and 377 the descriptor input
registers behind ports with a minimum delay of 0. The slice count rose by
420 because the revised minimum budget of ``evt_*`` asks its outputs to
hold 65 ps at FF. Scan reordering by clock leaf, which the slice has, was
not ported to the top.

The top's own sign-off keeps 16.0 ps of hold at FF on its tightest port
path (``desc_data``) and 19.1 ps of setup at SS on ``exp_ready``
(``doc/integration.rst``). The port budgets give inputs a minimum delay of
0 ps against the register mean, and the layout repairs hold to a margin of
10 ps over the 8 ps uncertainty, so each port register keeps that margin
for a chip that drives it no faster than the budget assumes. In flat timing
the mean takes in the slices' registers too, and the same ports keep
6.5 ps.

The slice budgets were revised once (``doc/budgets.rst``, sections 4 to 6).
The top's buses had been left as chains of small repeaters, and the top's
layout constraints now hold them, which cut the outside delay of
``upd_key`` from 504 to 190 ps on the worst instance.

``make power-report`` on the same layouts, after the run, gave 144.9 mW at
TT for the workload of the top testbench (top 15.9 mW, each slice 32.1 to
32.4 mW, SRAMs 107.7 mW as estimates) and summed static drops of 1.79% on
VDD and 1.63% on VSS (``doc/power.rst``, section 8).

4. Hand-off
===========

``make handoff`` wrote 20 views with the manifest below (excerpt) and read
each back (``doc/handoff.rst``)::

  Commit      6957e96ce2d3e6b2a7d05b185d1c0acfbf655bdb  (clean)
  fmc_slice/fmc_slice.gds       GDS          31,995,346  c37b7456...
  fmc_slice/fmc_slice.lef       LEF              80,071  83db28ee...
  fmc_slice/fmc_slice_slow.lib  Liberty  SS   1,391,351  9f9c0d05...
  fmc_top/fmc_top.gds           GDS          93,100,606  318a9c92...
  gds-fmc_top   PASS  481.140 by 240.570 um as the DEF, 4 fmc_slice, 34 fakeram_256x128 in the hierarchy
  timing-fmc_top-FF  PASS  27432 cells linked, 28925 drivers annotated, setup WNS 180.38 hold WNS 6.52

The README's targets table was written from this run, and its figures
match the reports above. Beside the run, ``make model``, ``make ways-trial``
and ``make slice-crossing`` passed in clean clones of the same commit, and
``.ci/run`` passed there in 6 min 47 s (14 of 14 steps).

5. Open and unchecked
=====================

- Flat timing lists 52 port, mode and corner cases whose earliest outside
  arrival lies below the revised minimum budget, because the minimum was
  taken from the slower top of the first flat run: ``rst_n`` by up to 91.6
  ps (flat hold 91.5 ps or more), ``stat_*`` by up to 48.4 ps (flat hold
  72.8 ps or more), four ``upd_*`` at TT by 4 ps, ``evt_credit`` and
  ``upd_credit`` by under 3 ps. Flat hold is judged directly and passes, but
  the slice's hold alone does not bound these ports.
- The top's scan hops between clock leaves keep 2,252 hold buffers, since
  its chains are not reordered by leaf as the slice's are.
- Mutant survivors: top 28 (no test reaches an active age of 2^24 - 2^17
  ticks), top 95 and 98 and slice 9 (proved equivalent only inside their
  module, ``runs/mutants_1.rst``), slice 25 (unproved).
- The DRC deck ran on 245 of the top's 1,225 windows and 38 of the slice's
  190, as the command samples at this size. Power and drop rest on the
  SRAMs' typical Liberty and are estimates.
- Lock, record and the layouts were not compared against another machine.
