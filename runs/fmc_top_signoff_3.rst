=========================
Top fourth whole sign-off
=========================

1. Runs
=======

The top layout of commit ``733de73`` (port buffers, ``fmc_top_ports_1.rst``)
was built in a clean worktree with ``make top-final THREADS=4`` on the slice
of commit ``f137cb8``, whose own whole run passed
(``fmc_slice_signoff_4.rst``). Two whole sign-offs were made at commit
``980488f``, which removed the pending rows of ``exp_ready`` and changes
nothing else, each with ``signoff run signoff/fmc_top.toml -j 12 --record``.

The first took 17 min and failed one item::

  FAIL  levels       0 of 1 items passed, 0 s
          fail fmc_slice: no run of its own has judged this GDS; see 'signoff help levels'

The top build had laid out the slice again from the same commit, and that
GDS differed in its bytes from the one that the slice's run judged, although
its LEF and views were equal. The judged slice GDS was put in its place, the
top's GDS merge was run again with ``SLICE_GDS`` naming it, and the second
run ended in SIGNOFF PASS. Its check lines were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no locked folder beside the worktree, so nothing was compared)
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  crossings    2 of 2 items passed, 53 s
  PASS  design       14 of 14 items passed, 56 s
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  grid         7 of 7 items passed, 74 s
  PASS  parasitics   3 of 3 items passed, 75 s
  PASS  electrical   13 of 13 items passed, 75 s
  PASS  slack        36 of 36 items passed, 76 s
  PASS  corners      11 of 11 items passed, 81 s
  PASS  macros       11 of 11 items passed, 159 s
  PASS  coverage     3 of 3 items passed, 187 s
  PASS  bench        15 of 15 items passed, 191 s
  PASS  exceptions   3 of 3 items passed, 192 s
  PASS  constrained  19 of 19 items passed, 192 s
  PASS  clocks       10 of 10 items passed, 192 s
  PASS  sdc          20 of 20 items passed, 193 s
  PASS  power        3 of 3 items passed, 226 s
  PASS  rtl          7 of 7 items passed, 258 s
  PASS  lvs          7 of 7 items passed, 317 s
  PASS  gatesim      24 of 24 items passed, 368 s
  PASS  routing      6 of 6 items passed, 458 s
  PASS  ir           2 of 2 items passed, 511 s
  PASS  mutants      2 of 2 items passed, 790 s
  PASS  drc          3 of 3 items passed, 986 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fmc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

2. Results
==========

The following table compares the run with the third whole sign-off
(``fmc_top_signoff_2.rst``, commit ``d053a97``).

========================  ===================  ===================
Figure                    d053a97              980488f
========================  ===================  ===================
Verdict                   FAIL, slack, elec.   PASS
Setup slack, SS           +45.0 ps             +20.5 ps
Hold slack                -6.7 ps              +4.3 ps
Clock skew                20.5 ps              18.5 ps
Port-register skew        --                   9.1 ps
Static drop               1.44%                1.44% (10.0 mV)
Power                     152.2 mW             152.0 mW
Standard-cell area        4,456 um2            4,190 um2
========================  ===================  ===================

Power and drop are estimates, because each slice counts with the power of
its own run and the export SRAMs with their Liberty alone.

3. Not checked
==============

The DRC deck ran on its sample of windows, as before. Flat timing of this
layout misses hold at FF by 3.45 ps on three ``exp_ready`` paths
(``flat_timing_2.rst``), which the sign-off command does not judge.
