========================
Top third whole sign-off
========================

1. Run
======

The top of commit ``d053a97`` was built in a clean worktree with ``make
top-final top-bumps top-grt-report THREADS=4`` in 1 min 55 s. The slice
views (LEF and Liberty at SS, TT and FF), the slice GDS and the slice's own
sign-off report were copied from the slice of commit ``f137cb8``, whose
whole run is recorded in ``fmc_slice_signoff_4.rst``, and ``SLICE_GDS``
named a copy of that GDS, so that the slice was not built again. The flow
files of the top are the same as at ``f137cb8``, and both builds wrote the
same DEF. The bump feed points came out equal to those in
``signoff/fmc_top.toml``.

Before the whole run, ``signoff run signoff/fmc_top.toml -j 4 --only
lvs,levels,drc`` was started at ``f137cb8``. Its lvs item ``shorts`` found
no short, and both lvs and levels then failed only because the pending rows
``fmc_top:lvs:shorts`` and ``fmc_top:levels`` had nothing left under them.
The DRC deck of that run was stopped after 12 of its 245 windows, to leave
time for the whole run, which ran the deck in full. The two rows were
removed (``d053a97``), and the whole run, ``signoff run
signoff/fmc_top.toml -j 4 --record``, took 49 min and ended::

  FAIL  electrical   12 of 13 items passed, 302 s
  FAIL  slack        30 of 36 items passed, 302 s
  PASS  lvs          7 of 7 items passed, 363 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL fmc_top (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

It wrote the top's rows of ``runs/signoff.csv``.

2. Results
==========

The four shorts of the run of ``012adac`` are gone, since each constant
slice port now has a tie of its own, and levels passes on the slice's
SIGNOFF PASS. The following table gives the main figures against that run
(``fmc_top_signoff_1.rst``, run 2).

=========================  ======================  ======================
Figure                     012adac                 d053a97
=========================  ======================  ======================
Verdict                    FAIL, lvs and levels    FAIL, slack and
                                                   electrical
LVS shorts                 4                       0
Setup slack, SS            +18.3 ps                +45.0 ps
Setup slack, FF            +181.5 ps               +194.1 ps
Hold slack, SS             +10.5 ps                -6.7 ps
Hold slack, FF             +5.5 ps                 -5.6 ps
Port skew, largest         20.6 ps                 8.3 ps
Clock skew                 30.1 ps                 20.5 ps
Static drop                1.44%                   1.44% (10.0 mV)
Deck markers, not stock    0                       0
Router violations          0                       0
Placed cells               32,307                  32,472
Cell area                  4,434 um2               4,456 um2
Power                      152.2 mW                152.2 mW
=========================  ======================  ======================

Power and drop are estimates, as before. The DRC deck ran on 245 of the
die's 1,225 windows.

The busiest spine cut of the flow's global route, over the middle of the
east slices, uses 65.4% of the tracks after the router's reduction, against
61.4% in the run of ``012adac``. M4 is the fullest layer there, at 73.3%.

3. Port buffer and hold
=======================

Two checks fail that passed at ``012adac``::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: exp_ready
  fail hold/func/SS: -0.006686 ns (at least 0), exp_ready to u_export.exp_data[231]$_DFFE_PP_/D; 10 of 12377 endpoints miss, by 0.047 ns in all
  fail hold/func/FF: -0.00561 ns (at least 0), exp_ready to u_export.skid_valid$_SDFF_PP0_/D; 11 of 12377 endpoints miss, by 0.04133 ns in all

The hold items fail in both modes at SS, TT and FF, the worst at TT with
-7.5 ps. The databases of the stages show where the port lost its buffer.
After placement ``exp_ready`` drives its input buffer (``input147``) alone.
The repair after the clock tree puts a hold buffer (``hold4715``) on the
port and takes out the input buffer, and the repair at global route then
joins an OR2 of the export logic to the port net. In the build of
``012adac`` the input buffer stayed through every stage. The top's flow has
not changed since then, so the new slice timing views alone moved the
repair to this outcome.

One change was tried in a scratch worktree and not committed: the nets of
every input port except ``clk`` were marked as not to be touched before the
repair after the clock tree. The ``exp_ready`` buffer then stayed, but
``--only slack,electrical`` failed ``port_buffers`` on ``scan_in[8]`` and
``scan_in[9]``, and hold by up to -66.9 ps at SS from ``scan_in[8]``,
because those scan inputs meet their first flops without a buffer and could
no longer be repaired. Both failures of this run stand in
``signoff/pending``.

4. Not checked
==============

Flat timing across both levels was not run, so slack inside the slices and
the slices' own port budgets at the top are not judged here. The checks
lock and frozen had nothing to compare, and the kit has no antenna rules.
