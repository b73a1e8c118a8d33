=============================
Cenote-FMC release 1.5 record
=============================

1. Change
=========

Release 1.5 lays both levels out again with spare cells, signs that base
off, and makes one specification change on the routed top by metal and
via layers alone, on those spares: end reason 3 (``eco/plan.rst``,
:doc:`../doc/interface`, section 5). The slice is not changed by the ECO
and its GDS stays byte for byte. The RTL of record (``rtl/``) stays at
release 1.4. The change lives in ``eco/rtl.patch``, ``eco/tb.patch`` and
``eco/tests.patch``, and the ECO'd top is signed off as the variant
``signoff/fmc_top_eco.toml`` with the patched bench.

The same base layout closes two findings of release 1.4. The flow's hold
repair padded ends that already met its margin (section 3), and the top
was laid out without the router's crosstalk cures, which left the
router's crosstalk-only timing failing hold (section 4).

2. Spare cells
==============

The plan stands in the specification, sections 12.1 and 13.1, and its
figures in ``flow/spares.txt``. A group holds two ``INVx3``, two
``NAND2x2``, three ``NOR2x2`` and one each of ``NAND3x2``, ``AO21x2``,
``OA21x2``, ``XOR2x2``, ``AO22x2`` and ``DFFHQNx1``, with a ``TIELOx1``
that ties its inputs. ``flow/spares.tcl`` places the groups after global
placement at the centres of clusters of the placed logic (k-means, x plus
y), pulls the centre nearest the farthest cell toward it while that
shortens the largest distance, and leaves legalization to the detailed
placer. Spare gates are kept from repair. The top's spare flops are sinks
of the ungated tree; the slice's have their clock pin on the group's tie.
No spare flop is on a chain.

The groups first held nine spares (1.0% of each level). The first ECO
(section 6) drew seven or eight NOR2 from a few groups and an AND of about
eleven inputs, so a second NOR2 and a NAND3 were added, then a third NOR2
and a second NAND2 when the export column's two nearest groups still held
too few NOR2. The top went from 20 to 24 groups when its crosstalk cures
and hold buffers, placed after the spares, left cells 96 um from a spare
against the plan's 85 um.

The plan was then redesigned for both levels, from two findings of the
first layouts (commit 6f755c1) and not for one change:

- Drive. The corrected end-reason patch (section 6) needs eleven logic
  cells in the cone of the export register's bit 241, five of them NOR2,
  and the nearest group holds nine of them, so the patch draws from three
  groups 45 to 80 um apart. On x1 spares, with the
  best of five weighted assignments, it missed SS setup by 14.2 ps in the
  router's timing: x1 gates drove 10 to 13 fF of wire between groups with
  124 to 210 ps slews. Every logic spare now drives x2 (``INVx3`` for the
  inverters), in the same cells per group. The flop stays x1: on the tree
  it cannot be kept from repair, which sized an x2 flop without loads down
  to x1 in the first trial, so a patch net of its output takes repeaters.
- Clock power of the slice's flops. The first 1.5 slice drew 21.32 mW
  against 21.02 mW at release 1.4 in sign-off's power, 0.125 mW of it in
  the clock tree and 0.027 mW in the spares (sign-off power by instance),
  and the slice counts four times in the top's 95 mW goal, which the top
  missed at 95.35 mW. The slice's spare flops now take their clock pin
  from the group's tie, off the tree; a slice change that uses one wires
  its clock to the nearest leaf by metal, and that change cannot keep the
  clock tree frozen. The top's flops stay on the tree, since the ECO of
  this release uses one there.

The following pictures show the spares of each level (``make
spare-pictures``), the slice first.

.. image:: ../doc/fmc_slice_spares.png

.. image:: ../doc/fmc_top_spares.png

``make spare-report`` (own check, in ``make signoff``) gives the following
on the released layouts. The distance is the largest, over every placed
logic cell, to the nearest spare of a role, along x plus y. The
utilization is that of ``make targets-check`` (cell area over the core
less the SRAM footprints), given with and without the spares.

==============================  =================  =================
Figure                          Slice              Top
==============================  =================  =================
Groups, spare cells with ties   20, 280            24, 336
Share of placed cells           1.42% of 19,664    1.44% of 23,384
Largest distance, all roles     31.7 to 35.7 um    59.9 to 62.1 um
Plan's limit                    40 um              85 um
Utilization with spares         57.1%
Utilization without spares      56.6%
==============================  =================  =================

The spares take 30.9 um2 of the slice, so its utilization rose from the
56% at which the outline was derived to 57.1% with the hold buffers of
the new placement, outside the 55.5 to 56.5% window of ``make
targets-check``. The outline is unchanged, as the limits fix it. The
shares lie above the plan's aim of about 1%, because the groups grew from
nine to thirteen spares.

3. Hold buffers
===============

At release 1.4, 187 of the slice's 195 register-to-register hold buffers
were needed at no sign-off corner. Each of them was placed by the
global-route stage's repair (538 buffers in that pass), and each of their
187 ends had 12.6 to 29.6 ps of FF hold slack at that moment, above the
10 ps margin. The router's hold repair pads every end within its margin,
also those that meet it. A replay of that pass on release 1.4's database
inserted 350 buffers as the flow does, 345 with a margin of 5 ps and 602
with the fast corner alone, and 44 with ``-hold_missed_only``, with none of
the 187 ends buffered. Every hold repair of both levels now takes the
option (``HOLD_REPAIR_OPTIONS``, ``tools/tools.mk``), and the slice's
global-route repair runs in ``flow/slice/grt_repair.tcl`` so that it can.
The two-corner session and the margin were ruled out by the same replay.

``make hold-classes`` on the released layouts gives the following. A
spare buffer is one that no sign-off corner needs. The 1.5 columns are
those of the working build of commit fbbd79d's layouts.

==========================  =============  =============  =============  =============
Class                       Slice, 1.4     Slice, 1.5     Top, 1.4       Top, 1.5
==========================  =============  =============  =============  =============
Register to register        195 (187       5              not split      16 (16 spare)
                            spare)
``evt_*`` outputs           835            743 (2 spare)
SRAM inputs                 not split      53 (1 spare)
Scan hops                   not split      48 (4 spare)   not split      23
Top inputs (``desc_*``,                                                  388 (11
``exp_ready``, others)                                                   spare)
To slice inputs and from                                                 252 (252
slice outputs                                                            spare)
To SRAM inputs                                                           6
All                         1,308          849 (7 spare)  2,767          685 (279
                                                                         spare)
==========================  =============  =============  =============  =============

Both levels hold fewer hold buffers than at release 1.4. The first 1.5
slice (spare flops on the clock tree, x1 spares) held 1,432, 273 of them
register to register; the released slice, with its spare flops off the
tree, needs 5 there. The top's 252 spare buffers serve the slice views'
minimum budgets at its side, as at release 1.4, and its 16 register
buffers are needed at no corner at sign-off.

4. Crosstalk
============

The router's crosstalk-only timing (its timing aim with the crosstalk
terms alone, on the sign-off parasitics, ``make xtalk-report``) is the
router's estimate, correlated with nothing, and not a sign-off. Sign-off
does not time crosstalk. ``make signoff`` runs the report on both levels
and fails where a crosstalk-only end is below 0 ps.

The top routes with the router's cures again, and its global-route repair
and its routed setup repair work on the crosstalk timing. Its routed hold
repair runs on plain timing first and on the crosstalk timing second,
because a single crosstalk pass once gave up whole (its buffers would have
cost setup under the same timing) and left plain hold at -123 ps. The
reset pads keep plain timing.

The slice fails. Its ``evt_`` outputs carry a port window of a few ps in
plain timing (the output budget at SS and the minimum budget at FF), and
the router's crosstalk deltas on those paths exceed it in both directions,
so a hold buffer that cures a crosstalk hold end costs setup that the
window does not hold. The following attempts were made on the slice, each
laid out whole and measured with the report (plain slack from sign-off's
slack check).

====  ======================================  ==============  ========  ===================  ===================
No.   Slice flow                              Plain setup,    Hold      Crosstalk-only       Crosstalk-only
                                              hold            buffers   setup, SS            hold, FF
====  ======================================  ==============  ========  ===================  ===================
1     Plain repair, 20 groups of nine         +6.3, +6.0 ps   1,020     -144.3 ps, 781       -27.4 ps, 150
2     Repair at global route and on the       -34.1 ps        not       -111.5 ps, 554       -6.8 ps, 93
      routed slice on crosstalk timing,       (fails)         counted
      double spacing on ``evt_`` paths
3     2 with more area for repair             not run         1,537     -92.6 ps, 275 (a)    -9.3 ps, 36 (a)
4     Double spacing only, plain repair       +13.9, +8.1 ps  786       -144.5 ps, 608       -23.9 ps, 241
5     4 with repair at global route on        -34.0 ps        1,308     -74.2 ps, 408        -13.0 ps, 114
      crosstalk timing                        (fails)
6     4 with a routed hold pass on            +13.9, +9.2 ps  874       -148.7 ps, 643       -12.6 ps, 149
      crosstalk timing                        (slew miss)
7     6 with a 15 ps margin                   +13.8, +11.0    1,253     -144.7 ps, 659       -11.4 ps, 152
====  ======================================  ==============  ========  ===================  ===================

Rows 1 to 7 ran on groups of nine or eleven spares, and (a) on the flow's
own parasitics, which read the ``evt_`` outputs about 10 ps better in
hold than sign-off's. With groups of eleven, the pass of row 7 broke
plain setup at the ``evt_`` outputs by 16 ps, so it was taken out. Every
failing crosstalk-only hold end of rows 4 to 7 is an ``evt_data`` output,
and the flow's hold repair stops there because the same timing leaves no
setup room.

The released slice keeps double spacing on every net from the eviction
output registers to the ``evt_`` ports (``flow/slice/evt_spacing.tcl``)
and repairs on plain timing only. The following table gives the figures
before and after, the 1.5 columns from ``make xtalk-report`` on the
working build of commit fbbd79d's layouts, and the ECO'd top's from the
same report of ``make eco-own-checks``.

==============================  =================  =================  =================  =================  =================
Crosstalk only (router)         Slice, 1.4         Slice, 1.5         Top, 1.4           Base top, 1.5      ECO'd top, 1.5
==============================  =================  =================  =================  =================  =================
SS setup, worst, failing ends   -81.2 ps, 588      -129.0 ps, 720     -16.1 ps, 13       +22.5 ps, 0        +18.7 ps, 0
FF hold, worst, failing ends    -11.7 ps, 40       -19.2 ps, 57       -21.5 ps, 109      +1.9 ps, 0         +1.9 ps, 0
Whole aim, SS setup             -197.9 ps, 1,157   -260.4 ps, 1,200   -81.7 ps, 162      +11.9 ps, 0        -35.1 ps, 1
Whole aim, FF hold              -43.0 ps, 1,066    -60.7 ps, 1,210    -44.0 ps, 284      -14.0 ps, 51       -14.0 ps, 51
Plain, SS setup and FF hold     +2.7, +5.0 ps      -1.5, +3.1 ps      +59.5, +12.8 ps    +59.3, +7.6 ps     +60.9, +7.6 ps
==============================  =================  =================  =================  =================  =================

The router's plain figures are its own on the same parasitics, and read
the slice about 25 ps worse in setup than sign-off's slack check, which
passes it at +23.1 ps. The base top passes the report, with no
crosstalk-only end below 0 (release 1.4: 109 hold ends to -21.5 ps). The
slice fails, at its ``evt_data`` outputs and the write data of its SRAMs
in hold, and at the pair and update registers in setup. The ECO'd top
passes since commit 07aee3c (below).

The ECO'd top first failed on one end, ``exp_data[241]``, by 5.9 ps: the
patch's nets were routed on plain timing and its sessions judged plain
timing alone. The path runs from ``u_export.skid_valid`` through the
existing logic to the endpoint's ``AO32`` and, since the patch, through
three spares in between (``NAND2x2`` g23, ``NOR2x2`` g22, ``AO21x2``
g23). On sign-off's parasitics it had +114.9 ps in the router's plain
timing and -5.9 ps in its crosstalk-only timing. Of the 120.8 ps between
them, 64 ps fell on two nets that the ECO does not touch (the register's
output, +41.6 ps, and the ``AO32``'s 0.5 fF output to the register,
+22.3 ps), and the three spares added 11.3 ps; the ``NOR2x2`` stood
50 um from the ``NAND2x2`` that drives it, since the three ``NOR2x2`` of
group g23 served other cells of the patch.

The second attempt, the crosstalk-aware ECO session (commit 07aee3c),
routes the patch on the router's crosstalk timing, as the top's own
routed repair does, weighs in later sessions the nets of crosstalk paths
through the rerouted nets that fall below the +15 ps aim, and keeps the
session with the best of the lower of plain and crosstalk setup slack
(``flow/eco/metal.tcl``, ``flow/eco/best_round.py``). Its own timing,
with the flow's extraction and constraints, read that path at -49.0 ps
in the first session and -36.9 ps in the second, which gave the critical
``NOR2x2`` to group g23 (18.2 um) and the other cell to g22; sessions 3
to 5 read -98.1, -82.1 and -495.9 ps. On sign-off's parasitics the kept
second session leaves ``exp_data[241]`` at +18.7 ps crosstalk-only, and
the ECO'd top passes the report with no end below 0 (the figures above,
from ``make eco-own-checks`` on the working build). The path that now
reads worst in the session's own crosstalk timing starts at the new
register, whose net to the export column runs through six spare
inverters.

The slice's crosstalk-only setup ends were traced on the released slice
with ``make xtalk-steps`` (``tools/xtalk/stage_steps.tcl``: each end's
worst crosstalk-only path, pin by pin against the pins' plain arrivals;
``build/own/xtalk_steps/summary.txt``). In 600 of the 720 failing ends the
largest single step between the two timings lies at a register's output,
and in 554 that one step alone exceeds the end's miss. Two x1 scan
registers of the issue stage, ``u_issue.iss_key_q[78]`` and ``[40]``,
carry 482 ends, and
the worst end, ``u_update.wb_record_q[71]`` at -129.0 ps, starts at
``g_pair[0].u_pair.carried_record_q[46]``, an ``SDFHx1`` whose
clock-to-output arc grows by 162.3 ps under crosstalk: its output net
holds 15.2 fF, 10.3 fF of it coupled, over 43 um of M6. The same path's
plain slack is +114.5 ps. The cause is weak drivers, x1 scan registers
and the repair's own x1 inverters, on long nets with mostly coupled
capacitance, not the ``evt_`` paths that the seven flows above spaced.

An eighth slice flow was laid out beside the release to test that cause,
and is not in it: at global route every x1 or x2 scan register whose
clock-to-output arc grew by more than 25 ps under the router's crosstalk
timing took the x3 size (1,116 of 4,948 registers; the step is kept as
``runs/release_1_5_slice_attempt_8.patch``). Sign-off's slack check
passed it (+22.8 ps setup, +5.9 ps hold), and the crosstalk-only figures
rose from -129.0 to -81.9 ps in setup (660 ends) and from -19.2 to
-18.5 ps in hold (80 ends). The worst path then starts at a repair
``INVx1`` driving 13.9 fF, 9.9 fF of it coupled. Its utilization was
not measured.

A ninth slice flow, also beside the release, widened the step to every
x1 gate outside the clock tree, the spares, the ties and the hold
buffers, which takes the next size of its kind (x2, else x3) where its
arc grows by more than 25 ps (``runs/release_1_5_slice_attempt_9.patch``,
on commit c8f6408, four threads; ``make slice-slack``, ``make
xtalk-report`` and ``make xtalk-steps`` on its sign-off views). It resized
the same 1,116 registers and 364 of 8,402 x1 gates. Sign-off's slack
check passed it (+22.8 ps setup, +4.5 ps hold, with 849 hold buffers),
and the crosstalk-only figures rose to -52.5 ps in setup (349 ends) and
-17.9 ps in hold (77 ends). Its cells grew by 39 um2, which takes the
slice's utilization to 57.2% against the window of 55.5 to 56.5%
(``scripts/check_floorplan.tcl`` on its DEF), so it cannot be released
as it is. Its worst steps now lie at x2 and x3 inverters: an ``INVx2``
on the output of ``u_issue.iss_key_q[78]`` grows by 57 ps and carries
126 ends, and a repair ``INVx3`` grows by 53 ps. Their nets hold 13.3
and 16.7 fF, about 10 and 11 fF of it coupled, on M2 to M6. The drivers
are no longer weak by size; the nets' coupling is the rest of the cause,
and that flow did not space or shield those nets beyond the
``evt_`` paths. The hold side, whose ends stay at the
``evt_data`` outputs and the SRAM write data, was not attempted.

A tenth slice flow, beside the release, took the coupling itself: at
global route the output net of every cell (clock tree and spares left
out) whose arc grows by more than 25 ps under the router's crosstalk
timing got double spacing on M2 to M6 and was routed again, with no cell
resized (``runs/release_1_5_slice_attempt_10.patch``, on commit cec1d4a,
four threads). That named 2,189 of 18,470 drivers' nets. Detailed routing
ended with no violation, but wrote 133,322 um of those nets' wire without
the spacing (as taper). The routed repair stage then left 30,044
violations after rerouting 166 nets, most where more nets than tracks met
near the ``evt_`` pins on the south edge, and extraction refused the
layout (4,058 faults). No crosstalk figure exists for it. Double spacing
on that many nets does not fit the slice's tracks at its utilization.

5. End reason 3
===============

The plan (``eco/plan.rst``, interface sections 4 and 5, spec section 7.1)
was reviewed before any RTL, against the specification, the interface and
the plan alone. The eleven findings and their covers are rows H1 to H11 of
``doc/design_review.rst``, section 5. The patched bench and model
(``eco/tb.patch``) gain the bit and the rewrite, accept either value for a
record that leaves before the reply of a ``control`` write, and add the
directed test ``+test=end_reason``. It covers reason 3 on FIN, on RST and
on both, TCP without them, UDP and protocols 2, 4, 7, 0x86, 0x0E and 0 with
them (1), the bit clear (1), the active timeout (2), both timeouts (3),
flush (4) and eviction (5) with FIN, the read-back and reset of the bit,
the ``idle`` counter, toggles with the export port stopped with and
without queued flushes, and a FIN at idle age -1, 0 and +1 tick with
``learn_en`` at 1 and 0. ``make test-end-reason`` fails on a copy that
ignores the protocol test. Counter overflow with FIN needs about 2^32
packets and is not run. The locked bench fails on the patched RTL, as it
must, on the read-back of ``control`` and on the reasons.

The rewrite first sat on the word that the arbiter grants to the export
queue. The metal-only ECO of the first base missed setup there by 218 ps
at sign-off (section 6), so it moved to the word that enters the output
register ``exp_data``, after the export SRAMs' read.

6. Metal-only ECO
=================

The ECO stage's metal path (``scripts/eco.mk``, ``flow/eco/``) runs on the
routed base top. ``tools/spare_synth.tcl`` synthesizes the patched RTL
with the spare cell types alone (``BUFx2`` allowed, since synthesis needs
a buffer, and never taken into the patch). ``flow/eco/edits.py --spares``
finds the changed endpoints by simulation of both netlists (65,536
patterns; 512 missed the condition, which differs in about one pattern in
4,000) and writes the patch from functions that the routed top already
computes. ``flow/eco/spares.py`` gives each patch cell the nearest free
spare of its type, then moves and swaps while the patch's wire shortens,
and puts a pair of spare inverters beside the driver of a patch net longer
than 60 um, or a chain of them along a net longer than 120 um.
``flow/eco/metal.tcl`` reconnects the spares, cuts their ties, routes the
changed nets again on M2 to M4 and fails if any cell was added, removed,
moved, flipped or swapped. ``flow/eco/layers_changed.py`` compares the
base and the ECO'd DEF shape by shape and writes the ``[frozen]`` table.

The patch has three changed endpoints (``u_export.exp_data[241]``, the
read-back bit ``u_hash.hashed_key[31]`` and the new register's input) and
one new register. Two improvements of this release's last layouts carry
it:

- A net of the routed top stands for a net of the patched synthesis only
  where its cone reads the same registers and ports and, up to 20 of
  them, agrees on every assignment; above 20, equal leaves and equal
  random patterns are taken, and ``make eco-equiv`` decides. The whole
  patch is checked so at its end. ``make test-eco-cones`` shows the right
  pick on a fixture where two nets agree on random patterns, and the final
  check refusing the patch that trusts the patterns.
- An endpoint whose placed driver drives it alone, and would compute the
  new function with one input net taken from the new cone, keeps that
  driver, and only the net's pins are reconnected. ``exp_data[241]``'s
  ``AO32`` keeps its place and the repaired hold of its ``exp_ready``
  path; its pins A2 and A3 take the new word bit.

The spares are assigned in up to five sessions (``METAL_ROUNDS``), each
weighing by 4 the nets of the paths that the earlier sessions left below
+15 ps at SS, and the best session is kept; a session without such paths
ends the rounds. A net of the routed top counts by the way from a spare to
its nearest pin, so a reset that spans the die no longer pulls its NAND
to the middle of the die. Since commit 07aee3c the sessions route the
patch on the router's crosstalk timing, the aim also counts crosstalk
paths through the rerouted nets, and the kept session has the best of the
lower of plain and crosstalk setup slack (section 4). On the released
base all five sessions ran and the second was kept; before that change
the first met the plain aim alone, so one ran.

The following table gives the spares used, 25 of the top's 312, by type
(``build/eco/metal/edits/spares.txt``).

==================  ====  ==================================
Spare type          Used  Groups
==================  ====  ==================================
``NOR2x2``          7     g06, g09, g22 (2), g23 (3)
``INVx3``           9     g09 (2), g10, g12, g13, g16, g18,
                          g22, g23
``NAND2x2``         2     g23 (2)
``NAND3x2``         1     g23
``AO21x2``          3     g03, g06, g23
``OA21x2``          2     g03, g23
``DFFHQNx1``        1     g09 (``end_detect_en``)
==================  ====  ==================================

The spares stand 54.5 um from the logic they serve on average (54.0 um
in the first session, whose ``NOR2x2`` of group g22 and g23 served the
cells the other way round). The register stands beside the configuration
logic, and its net to the export column runs through a chain of six spare
inverters. 55 nets were routed again, and the router moved 2 more whose
pins did not change. Each metal session took 8 to 9 s.
``doc/fmc_top_metal_eco.png`` (``make eco-metal-picture``, from the clean
build of commit 921f7f4) draws the used spares and the rerouted wiring:
368 um on M2, 321 um on M3 and 569 um on M4. The following table gives the shapes of each changed
layer (``make eco-frozen-table``).

=====  ======  =====  ====
Layer  Gone    New    Nets
=====  ======  =====  ====
M1     81      106    57
V1     81      106    57
M2     367     789    57
V2     117     373    53
M3     264     1029   53
V3     39      286    40
M4     94      441    40
V4     21      1      9
M5     59      3      9
V5     10      0      4
M6     15      0      4
=====  ======  =====  ====

Eleven masks changed (M1 to M6 and V1 to V5). V0 and V6 to V9, M7 to M9
and the pad layer kept every shape, and the ``[frozen]`` table of the
variant names them. M5, M6 and V5 changed almost only by removal, since
the router routed again every net whose pins changed, and some of those
had wires there. Holding them would need the old wires kept and spliced,
which was not tried.

In the ECO session's own timing the ECO'd top keeps its base's worst
slack, +55.7 ps setup at SS and +9.3 ps hold at FF, and reads -36.9 ps
setup at SS and -3.1 ps hold at FF in the router's crosstalk timing with
the flow's extraction and derates; the base reads -3.1 ps there too, and
sign-off's parasitics give the figures of section 4. ``make eco-equiv``
proves it EQUIVALENT to the patched RTL (eqcheck, certificate accepted),
and ``make test-eco-equiv`` sees the same netlist NOT-EQUIVALENT to the
RTL of record. Sign-off of the ECO variant is given in section 8.

The following table gives the attempts in order. The flow's figure is the
ECO session's own timing at SS with its extraction, and the sign-off
figure is that of ``make eco-slack`` or of the variant's sign-off.

=========================================  ========  ============  ============
Attempt                                    Spares a  SS setup,     SS setup,
                                           group     flow          sign-off
=========================================  ========  ============  ============
Rewrite on the granted word (snapshot)     9         -265.2 ps     -218.1 ps
Rewrite on the word entering ``exp_data``  11        -53.7 ps      not run
Same                                       13        -55.3 ps      -18.8 ps, 2
                                                                   slew misses
Rewrite on the SRAM read word              13        -176.4 ps     not run
Separate tests of SRAM and skid words      13        -258.4 ps     not run
``exp_data`` word, inverter chains, 60 um  13        -38.8 ps      +12.4 ps
  (wrong patch, below)
Corrected patch, x1 spares, five           13        -57.1,        not run
  weighted sessions                                  -39.0,
                                                     -21.8,
                                                     -14.2,
                                                     -177.9
Corrected patch, x2 spares, new base       13        +50.7 ps,     not run
                                                     FF hold
                                                     -11.8 ps
Same, patched at the driver                13        +55.6 ps      +63.5 ps
  (crosstalk-only -5.9 ps at sign-off's
  parasitics)
Same, crosstalk-aware sessions             13        +55.7 ps      +62.4 ps
  (released, section 4)
=========================================  ========  ============  ============

The patch of the first base was wrong. Sign-off's gate-level run of the
patched bench read ``control`` bit 2 back as 0, its ``equiv`` check
failed on the new register, and ``make eco-equiv`` ended INCONCLUSIVE. The
register's next state took ``_08022_``, which is ``rst_n & ~(write to
address 0x01 with data bits 31 to 23 zero)``, for ``rst_n``: the two
differ in one assignment of 2^18 and agreed on all 65,536 random patterns
with which ``edits.py`` matched nets. A write of the idle timeout cleared
the bit, and the ``commands`` test writes it before reading ``control``
back. An earlier reading of the fault in this record, a data bit one
pipeline stage off the write decode, was wrong: the data input is
``u_ingress.stage_key[26]``, command bit 2 of the same stage as the
decode, and the reset term was the fault. The cone check above fixed the
cause.

With the correct patch on the first base's x1 spares, the best of five
weighted sessions missed SS setup by 14.2 ps: the cone of bit 241 needs
eleven cells, five NOR2, and the export register's nearest group holds
nine of them, so the patch drew spares from groups 45 to 80 um away,
which x1 gates drove with 124 to 210 ps slews. That finding redesigned
the plan (section 2) for both levels. On the x2 spares the patch met setup
with 50.7 ps, but the spare ``AO22x2`` that replaced the endpoint's placed
``AO32`` was faster and lost the hold that repair had built into the
``exp_ready`` path (-11.8 ps at FF); patching at the driver keeps that
path as it was.

Two faults of the variant itself were mended during the release: the
patched bench used ``inside`` over a set that is not constant, which
Verilator's build for sign-off refused (``eco/tb.patch``), and the new
register, carried by a spare flop that keeps its spare name, had no
partner in sign-off's ``equiv`` and ``rtl`` checks. The variant's
``files.synth`` now names the register as its spare
(``flow/eco/paired_netlist.py``), and ``[[retimed]]`` lists it for the
``rtl`` check.

Sign-off's timing before and after the ECO, on the working build with
``--record``: the base top has +63.24 ps setup at SS and +7.63 ps hold at
FF; the ECO'd top of the crosstalk-aware sessions has +62.38 ps and
+7.62 ps (SIGNOFF PASS, 30 passed, 39 min on six threads; records in
commit 8b7efb1), and that of the first sessions had +63.48 ps and
+7.64 ps. Both draw 94.29 mW.

7. Targets
==========

The following table compares the targets at release 1.4
(``runs/release_1_4.rst``, section 5) and at release 1.5, from the
sign-off runs of the working build with ``--record`` on the layouts of
commit fbbd79d, ``make own-checks``, ``make eco-own-checks``, ``make
hold-classes`` and ``make power-report`` on the same build.

==================================  ==================  ==================  =====================
Target                              Release 1.4         Release 1.5         Limit
==================================  ==================  ==================  =====================
Slice setup, hold (sign-off)        +23.24, +10.49 ps   +23.07, +7.18 ps    >= 0
Base top setup, hold (sign-off)     +60.55, +12.84 ps   +63.24, +7.63 ps    >= 0
Flat setup, hold, four slices       +35.35, +10.49 ps   +23.41, +7.15 ps    +15, +5 ps
Slice ports outside a budget        0                   0                   0
SLVT share, slice and top           11.8%, 1.8%         11.1%, 12.6%        at most 32%
Port register skew (flat)           18.6 ps             17.9 ps             at most 44.45 ps
Channel between slices              4.428 um            4.428 um            at most 10 um
Slice utilization                   56.1%               56.5%               56% (55.5 to 56.5)
Hold buffers, slice and top         1,308, 2,767        849, 685            at most 1.4's
Static IR drop, summed (sign-off)   1.215%              1.172%              at most 3%
Static IR drop, summed (floor)      1.22%               1.18%               at most 3%
Descriptor rate, 2,048 flows        1000                1000                at least 990
Slice update rate                   496.1               496.1               at least 495
``desc_ready`` low, 2 to 4 flushes  17 cycles           17 cycles           that of one flush
Power at TT, workload               82.75 mW            83.76 mW            at most 100 mW
Power at TT, sign-off, slice, top   21.02, 93.41 mW     21.07, 94.29 mW     21.5, 95.0 mW (goals)
Spares, slice and top               none                280, 336            about 1%
==================================  ==================  ==================  =====================

The flat figures of the ECO'd top equal the base's (``make
eco-own-checks``: every mode and corner met, skew 17.9 ps). Missed: the
router's crosstalk figures of the slice (section 4), and the spares' share, 1.47% and 1.43% of the placed cells,
because the groups grew from nine to thirteen spares. The top's SLVT
share rose with the router's cures and the repair on crosstalk timing;
its hold slack at sign-off is +7.63 ps against +12.84 ps.

8. Sign-off run
===============

``make signoff`` builds and signs off the slice, the base top and the
ECO'd top, and runs the project checks on both tops (with ``make
spare-report`` and ``make xtalk-report``), the ECO's proofs and tests,
the ECO'd top's hand-off and the hold classes (``scripts/signoff.mk``).
It ran from clean clones on six threads, with other runs beside it.
It cannot exit 0 at this release: its own check of the router's
crosstalk figures fails on the slice (section 4); before commit 07aee3c
it failed on one end of the ECO'd top too.

=========  ==================================================================
Commit     Result
=========  ==================================================================
3b8c446    Slice FAIL (28 passed, record failed: the new layouts' figures
           were not yet in ``runs/signoff.csv``); the top's sign-off passed
           every check up to gate simulation when the run was stopped, to
           mend the ECO variant's bench and equivalence pairing found by a
           run beside it
6f755c1    Slice SIGNOFF PASS (29 passed). Top SIGNOFF FAIL (28 passed,
           goals failed on ``power_mw`` 95.349 mW, record failed because
           the base top's rows were committed afterwards in ``e0dc64b``).
           The ECO rebuilt the same patch, and its variant's sign-off had
           passed frozen, slack, electrical, routing, bench and rtl and
           failed equiv when the release landed, with gate simulation,
           mutants, the own checks and the hand-off still to run
bb7fc76    Slice SIGNOFF PASS (29 passed, record compared), base top
           SIGNOFF PASS (30 passed), ECO'd top SIGNOFF PASS (31 passed).
           The slice, base top and ECO'd top GDS equal the working build's
           byte for byte. Own checks failed on ``make xtalk-report`` (the
           slice's crosstalk-only figures, section 4) and on ``make
           test-spare-report``, whose wrong-cell case still named the old
           plan's ``NAND2x1`` (mended in b666b9c, which changes no layout;
           the test passes there). ECO checks failed only on the ECO'd
           top's ``make xtalk-report`` (one end, -5.9 ps); ``make
           eco-equiv`` EQUIVALENT, ``make test-eco-equiv`` NOT-EQUIVALENT,
           ECO tests, broken copies, frozen check, layer, spare and cone
           tests passed. Hand-off from the ECO'd top and hold classes
           (849, 685) passed. 2 h 15 min on six threads, exit 2
921f7f4    Slice SIGNOFF PASS (29 passed, record compared: setup +23.07,
           hold +7.18 ps, 21.068 mW), base top SIGNOFF PASS (30 passed,
           +63.24, +7.63 ps, 94.287 mW), ECO'd top SIGNOFF PASS (31
           passed, +62.38, +7.62 ps, 94.291 mW). Own checks and ECO checks
           failed only on ``make xtalk-report``, on the slice (-129.0 ps
           setup, 720 ends; -19.2 ps hold, 57 ends); the ECO'd top passes
           it (+18.7, +1.9 ps). Flat timing +23.41, +7.15 ps; ``make
           eco-equiv`` EQUIVALENT, ``make test-eco-equiv`` NOT-EQUIVALENT;
           ``make tests``, ECO tests and broken copies, frozen check,
           layer, spare and cone tests, hand-off from the ECO'd top and
           hold classes (849, 685) passed. The ECO kept session 2 of 5, as
           on the working build. 2 h 20 min 28 s on six threads, peak
           9.5 GB, exit 2
bb7b53d    Adds ``make eco-metal-picture`` and the ECO stamp fix of
           ddfbf49. Same three SIGNOFF PASS, records compared, figures
           equal to 921f7f4's; the slice, base top and ECO'd top GDS equal
           921f7f4's byte for byte (digests below). Own checks and ECO
           checks failed only on the slice's ``make xtalk-report``;
           hand-off and hold classes passed. 2 h 27 min 46 s on six
           threads, with the ninth and tenth slice flows and CI beside it,
           exit 2
=========  ==================================================================

The run of bb7fc76 took its figures from, and matched, the working
build's records (commit 2c322e9). The run of 921f7f4 matched the records
of commit 8b7efb1 in every figure given above. The working build was lost
with its machine before that run ended, so its GDS were not compared with
the working build's; their sha256 digests, for later runs, are
``9284caa3b959b72f...`` (slice ``final.gds``), ``b58efb648a66a340...``
(base top) and ``fe394c1102c2838b...`` (ECO'd top). The ECO'd top's slice
GDS equals the base top's copy (``cmp`` in the ECO stage). On that build
the metal-only ECO was laid out twice more, once because its stamp held
the crosstalk scripts' absolute paths and the build was used from another
checkout (mended in ddfbf49), and once after that change; both rebuilt
the ECO'd GDS with the same digest. The clean run of bb7b53d rebuilt the
three GDS with the same three digests. Earlier, both clean runs rebuilt the slice with the working build's figures
exactly (setup +22.19, hold +6.04 ps, 21.317 mW), and the run of 6f755c1
the top too (setup +37.18, hold +5.70 ps, 95.349 mW). Beside them, the
working build's sign-off with ``--record`` gave SIGNOFF PASS for the
slice (28 passed, record not compared) and SIGNOFF FAIL for the base top
(28 passed, goals failed on ``power_mw``). The variant's run on the
working build is described in section 6.

9. Open and unchecked
=====================

- The router's crosstalk-only timing fails on the slice (-129.0 ps
  setup, 720 ends; -19.2 ps hold, 57 ends) after the seven slice flows of
  section 4, and an eighth and a ninth laid out beside the release
  (-81.9 and -18.5 ps; -52.5 and -17.9 ps, with the slice's utilization
  at 57.2%, over its window) that were not adopted; a tenth, with double
  spacing on 2,189 coupled nets, did not route. The setup ends were
  traced to weak drivers of long, mostly coupled nets, and, once those
  were sized up, to the coupling of those nets; shielding them was not
  tried, nor a cure of the hold ends at the ``evt_data`` outputs and the
  SRAM write data. These are the
  router's estimates, not sign-off's, but ``make signoff`` fails on them
  by design of its own check. The ECO'd top passes the check since commit
  07aee3c.
- Spares are 1.47% and 1.43% of the levels' placed cells against the
  plan's aim of about 1%.
- M5, M6 and V5 changed only by the removal of old wires of rerouted
  nets. Keeping those wires was not tried.
- The patch's reuse of nets with more than 20 leaves (five nets) rests on
  equal leaves and random patterns; ``make eco-equiv`` proves the whole.
- A slice change that uses a spare flop must wire its clock by metal,
  and that change cannot keep the slice's clock tree frozen.
- Power and drop are estimates, as at release 1.4. Counter overflow with
  FIN is not tested.
- The GDS of the clean run of 921f7f4 were not compared byte for byte
  with the working build's, which was lost before the run ended; their
  digests are given in section 8.
- ``doc/fmc_top_eco.png`` is release 1.3's picture of the functional ECO;
  ``make eco-picture`` draws it only with ``ECO_PATH=functional``. The
  metal-only ECO's picture is ``doc/fmc_top_metal_eco.png``.
- No limit was found to misstate the requirements, ``signoff/pending`` is
  empty, and no item waits on the sign-off command.
