=============================
Slice fourth whole sign-off
=============================

1. Cause and fix
================

The top's run of ``012adac`` found four shorts, one in each slice, between
the top nets of ``evt_data[243]``, ``[244]``, ``[253]`` and ``[254]``. These
bits are constant 0 in the word layout. Synthesis gives each of them a port
buffer behind one TIELO, and the floorplan's tie repair leaves that alone.
Timing-driven global placement then removes the port buffers, so the four
ports end on one net of one TIELO (``_25287_`` in the slice of ``5c4e0c9``),
and the slice's metal joins the four top wires that meet its pins.

Since commit ``f137cb8`` the place stage runs ``flow/slice/tie_ports.tcl``
after detailed placement. It finds every net that is driven by a tie cell
and holds more than one port, keeps the port that names the net on the old
tie, and gives each other port a new tie of the same master on a net of its
own. The new tie is put in the row beside its pin, then legalized and
connected to the supply. The clock tree and routing stages then handle the
new ties like any other cell. The RTL and the other slice settings are
unchanged. The place log of the build reads::

  [INFO FLW-0945] evt_data[244] tied by tie_evt_data_244 at 119.664 um, apart from evt_data[243]
  [INFO FLW-0945] evt_data[253] tied by tie_evt_data_253 at 122.364 um, apart from evt_data[243]
  [INFO FLW-0945] evt_data[254] tied by tie_evt_data_254 at 122.58 um, apart from evt_data[243]
  [INFO FLW-0946] 3 tied ports given a tie of their own

In the final DEF each of the four ports is on a net of its own, and no
other net holds more than one port.

2. Run
======

The slice of commit ``f137cb8`` (RTL of commit ``71ef7b8``) was built with
``make slice-final slice-views`` in a clean worktree on six threads in
1 min 30 s. Detailed routing left no violation, and the ECO stage found
nothing to repair (setup +46.0 ps, hold +10.8 ps on its own extraction).
``make slice-route-check`` passed all 13 items. Its utilization item read::

  PASS utilization: 55.5% (3239 um2 of 5834 um2), route window 55.5 to 56.5%

The whole sign-off, ``signoff run signoff/fmc_slice.toml -j 6 --record``,
took 9 min 6 s and ended::

  PASS  mutants      2 of 2 items passed, 538 s
  SIGNOFF PASS fmc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to ``runs/signoff.csv``, so the record check had
nothing to compare.

3. Results
==========

The following table compares this run with the third whole sign-off
(``fmc_slice_signoff_3.rst``).

==============================  ===================  ===================
Figure                          5c4e0c9              f137cb8
==============================  ===================  ===================
Verdict                         FAIL, mutants        PASS
Ports on a shared tie net       4                    0
Mutants caught, whole draw      21 of 30 (70%)       28 of 30 (93.3%)
Mutants caught, control draw    5 survivors          20 of 20
Setup slack, SS                 +41.4 ps             +48.7 ps
Hold slack, FF                  +10.0 ps             +10.3 ps
Static drop, VDD                0.40% (2.78 mV)      0.40% (2.78 mV)
Power                           34.2 mW              34.2 mW
Updates per 1,000 cycles        496.1                496.1
Utilization, routed             55.6%                55.5%
Placed cells, no fill or taps   18,441               18,659
Wire length                     254,064 um           257,534 um
Global route overflow           642 tracks           1,015 tracks
Router violations               0                    0
DRC markers judged              0                    0
==============================  ===================  ===================

The mutant figures come from the slice testbench of the later commits,
not from the layout. The ties move the placement by 0.3 um in all, but the
clock tree and repair stages after it differ from the run of ``5c4e0c9``,
which accounts for the other changes. The overflow is counted against the
router's adjusted capacity, and every edge still has free tracks.

4. Open items
=============

Two mutants of the whole draw survive the slice testbench. They are listed
in the following table from the run's notes.

======  =====================================  ================================
Mutant  Place                                  Logic
======  =====================================  ================================
9       ``rtl/fmc_clock_gate.sv``, line 11     scan enable of a way pair gate
25      ``rtl/fmc_slice_update.sv``, line 263  flush flag of a read
======  =====================================  ================================

The routed utilization sits on the lower end of the floorplan's window.
The DRC deck ran on 38 of the die's 190 windows, as sign-off samples a die
of this size, and 24,078 markers in rules that stock blocks break too were
not judged. Flat timing with the top was not run.
