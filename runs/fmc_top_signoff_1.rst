===========================
Top whole sign-offs 1 and 2
===========================

1. Runs
=======

Both runs were ``signoff run signoff/fmc_top.toml -j 4`` in clean worktrees,
on four pinned cores, with the slice's own sign-off report copied beside the
slice views that the top merged. The following table lists them.

===  =========  ==============  ======  =======================
Run  Commit     Slice run       Time    Verdict
===  =========  ==============  ======  =======================
1    5dfa7f6    3decca1         51 min  FAIL, 8 checks failed
2    012adac    5c4e0c9         57 min  FAIL, lvs and levels
===  =========  ==============  ======  =======================

Run 2 was made with ``--record`` and wrote the top's rows of
``runs/signoff.csv``.

2. Run 1 and its fixes
======================

Run 1 failed these items::

  fail drivers: 1 nets with drivers that can fight ...: scan_out[8]
  fail registers: 1 of 5544 registers' next states differ ...: u_export.ram_write_data[253]
  fail gds/cells: ... fmc_slice is not drawn as in its library
  fail rule/M4.W.3: 7606 of 'M4 vertical width may not be an even integer multiple ...'
  fail rule/V6.S.1-2-3: 32734 of 'Min. spacing between V6 : 45nm' ...
  fail drop/VDD: 2.735 % (at most 2.5), 19.1 mV at u_slice0 (92.367, 190.167)
  fail fmc_slice: build/signoff/fmc_slice/report.json says FAIL

The unread inputs ``desc_data[191:140]`` failed structure as well, and
record had no row for the top.

The scan stitch moved the ``scan_out[8]`` port off the tie net, which kept
the port's name and the tied inputs of two export registers, so the netlist
joined those inputs to the port again. That net is now renamed
(``e3d64a7``). The merge joined the slice's generated via cells with the
top's cells of the same names, which draw M4 differently, and the copy of
the slice's pin shapes changed the slice's drawing. The slice's via cells
are now renamed in a run-time copy and its pins left as drawn (``7cc8459``,
``bc5fc64``). The V6 cuts of the stacks from the rails to M7 stood 34 nm
apart and now stand on a 0.078 um pitch (``d9df201``). The drop was cut by
M7 straps at 5.4 um and an M8/M9 mesh at 5 um (``d2063c5``). On the same
netlist, ``--only ir`` read 2.26% with the denser M7 alone and 1.43% with
both. The reserved descriptor bits are listed as unread with the interface
as reason (``e6fa50d``).

3. Run 2
========

Run 2 passed 26 checks, drc with no marker beyond those of stock blocks.
It failed two::

  fail shorts: 4 shorts: _05790_ to _05791_ to _05800_ to _05801_, ...
  fail fmc_slice: build/signoff/fmc_slice/report.json says FAIL

Each short joins the top nets of ``evt_data[243]``, ``[244]``, ``[253]`` and
``[254]`` of one slice. The slice drives those four constant ports from one
tie cell, so its own metal joins them. The slice's run of ``5c4e0c9``
failed mutants, so levels fails at the top. Both stand in
``signoff/pending``.

The following table gives the main figures of both runs.

=========================  ======================  ======================
Figure                     Run 1                   Run 2
=========================  ======================  ======================
Setup slack, SS            +30.8 ps                +18.3 ps
Setup slack, FF            +189.0 ps               +181.5 ps
Hold slack, SS             +20.8 ps                +10.5 ps
Hold slack, FF             +3.1 ps                 +5.5 ps
Port skew, largest         14.7 ps                 20.6 ps
Clock skew                 27.4 ps                 30.1 ps
Static drop                2.74%                   1.44%
Deck markers, not stock    42,196                  0
Router violations          0                       0
Placed cells               33,109                  32,307
Power                      152.9 mW                152.2 mW
=========================  ======================  ======================

Power and drop are estimates: each slice counts with its own run's power,
and the export SRAMs with their Liberty alone.

4. Not checked
==============

Flat timing across both levels was not run, so slack inside the slices and
the slices' own port budgets at the top are not judged here. The checks
lock and frozen had nothing to compare, and the kit has no antenna rules.
