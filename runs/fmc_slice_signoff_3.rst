=============================
Slice third whole sign-off
=============================

1. Run
======

The slice of commit 5c4e0c9 (RTL of commit 71ef7b8) was built with ``make
slice-final slice-views`` in a clean worktree in 1 min 16 s, with no router
violation, and the ECO stage found nothing to repair (setup +40.7 ps, hold
+10.4 ps on its own extraction). The whole sign-off, ``signoff run
signoff/fmc_slice.toml -j 6 --record``, took 11 min 18 s and ended::

  FAIL  mutants      1 of 2 items passed, 668 s
          fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
  figures: bench_updates_per_kcycle=496.1 synth_cells=14717 die_area_um2=17667 core_area_um2=17070
    cell_area_um2=3143.3 wire_length_um=2.5406e+05 power_mw=34.227 period_ns=0.889
    setup_slack_ns=0.041391 hold_slack_ns=0.009993 timed_endpoints=22478 exceptions=2
  SIGNOFF FAIL fmc_slice (not signed off): 26 passed; failed: mutants

Every layout, timing and logic check passed: placement, grid, routing, drc,
lvs, macros, ir, power, slack, clocks, electrical, parasitics, corners, sdc,
constrained, exceptions, equiv, rtl, structure and crossings, together with
bench, coverage, gatesim, design, size and goals. The run wrote its figures
to ``runs/signoff.csv``, so the record check had nothing to compare.

2. Results
==========

The main figures of the run are given in the following table.

=================================  ==============================
Figure                             Value
=================================  ==============================
Setup slack, SS                    +41.4 ps, both modes
Hold slack, FF                     +10.0 ps, both modes
Static drop                        0.40% (2.78 mV)
Power                              34.2 mW (SRAMs 26.6 mW)
Updates per 1,000 cycles           496.1
Utilization (core less SRAMs)      55.6%, 3,241 um2 with taps
``utilisation_pct``                84.8%
Placed cells                       18,441, without fill and taps
DRC markers judged                 0 (23,979 in stock rules)
=================================  ==============================

3. Open items
=============

The mutants check is the only miss. Nine of the 30 mutants of the whole
draw survive the slice testbench, the same nine as in the run of 3decca1.
They are listed in the following table from the run's ``mutants.csv``.

==========  =============================================  ==============================
Mutants     Place                                          Logic
==========  =============================================  ==============================
6, 14       ``rtl/fmc_slice_plru.sv``, line 32             pseudo-LRU load of a set
9           ``rtl/fmc_clock_gate.sv``, line 11             scan enable of a way pair gate
13, 27      ``rtl/fmc_slice_way.sv``, lines 99 to 100      age compares of a way entry
16, 17, 24  ``rtl/fmc_slice_update.sv``, lines 106 to 107  age compares of forwarding
25          ``rtl/fmc_slice_update.sv``, line 263          flush flag of a read
==========  =============================================  ==============================

The control draw passed its 70% bar with five survivors, four of them in
the same pseudo-LRU load. The mutants are made in the RTL and missed by the
testbench, so the miss does not depend on the layout. It stands in
``signoff/pending``.

The DRC deck ran on 38 of the die's 190 windows, as sign-off samples a die
of this size, so the rest of the die was not checked by it. The project
check at the routed stage (``make slice-route-check``) passed utilization
and 10 more of its 13 items. It failed ``scan_enable``, since 62 scan
enables sit behind a CKINVDCx20 that repair put into the enable tree, and
the check follows buffers and plain inverters only. Its ``routing_layers``
item could not run, because the installed OpenROAD has no
``odb::getWireShapes``. Flat timing with the top was not run.
