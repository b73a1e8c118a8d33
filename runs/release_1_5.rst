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
figures in ``flow/spares.txt``. A group holds two ``INVx2``, two
``NAND2x1``, three ``NOR2x1`` and one each of ``NAND3x1``, ``AO21x1``,
``OA21x2``, ``XOR2x1``, ``AO22x1`` and ``DFFHQNx1``, with a ``TIELOx1``
that ties its inputs. ``flow/spares.tcl`` places the groups after global
placement at the centres of clusters of the placed logic (k-means, x plus
y), pulls the centre nearest the farthest cell toward it while that
shortens the largest distance, and leaves legalization to the detailed
placer. Spare gates are kept from repair, spare flops are sinks of the
ungated tree and on no chain.

The groups first held nine spares (1.0% of each level). The first ECO
(section 6) drew seven or eight NOR2 from a few groups and an AND of about
eleven inputs, so a second NOR2 and a NAND3 were added, then a third NOR2
and a second NAND2 when the export column's two nearest groups still held
too few NOR2. The top went from 20 to 24 groups when its crosstalk cures
and hold buffers, placed after the spares, left cells 96 um from a spare
against the plan's 85 um.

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
spare buffer is one that no sign-off corner needs.

==========================  =============  =============  =============  =============
Class                       Slice, 1.4     Slice, 1.5     Top, 1.4       Top, 1.5
==========================  =============  =============  =============  =============
Register to register        195 (187       273 (10
                            spare)         spare)
``evt_*`` outputs           835            831
SRAM inputs                 not split      224
Scan hops                   not split      104            not split      34
Top inputs (``desc_*``,                                                  458
``exp_ready``, others)
To slice inputs and from                                                 256 (256
slice outputs                                                            spare)
To SRAM inputs                                                           52
All                         1,308          1,432          2,767          800
==========================  =============  =============  =============  =============

The padding that sign-off does not need is gone from the slice (12 spare
buffers of 1,432). The slice still holds more than at release 1.4, since
its thirteen-spare placement needs 273 register hold buffers at FF where
the 1.4 placement needed 8, and other slice layouts of the same flow
during the release held 633 to 1,558. The top's 256 spare buffers serve
the slice views' minimum budgets at its side, as at release 1.4.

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
before and after.

==============================  =================  =================  =================  =================
Crosstalk only (router)         Slice, 1.4         Slice, 1.5         Top, 1.4           Top, 1.5
==============================  =================  =================  =================  =================
SS setup, worst, failing ends   -81.2 ps, 588      -188.8 ps, 911     -16.1 ps, 13       -6.5 ps, 14
FF hold, worst, failing ends    -11.7 ps, 40       -16.5 ps, 149      -21.5 ps, 109      -0.9 ps, 5
Whole aim, SS setup             -197.9 ps, 1,157   -325.1 ps, 1,565   -81.7 ps, 162      -18.4 ps, 100
Whole aim, FF hold              -43.0 ps, 1,066    -80.5 ps, 1,194    -44.0 ps, 284      -15.3 ps, 136
Plain, SS setup and FF hold     +2.7, +5.0 ps      -2.1, +4.9 ps      +59.5, +12.8 ps    +36.9, +5.7 ps
==============================  =================  =================  =================  =================

The router's plain figures are its own on the same parasitics, and read
the slice 20 to 25 ps worse in setup than sign-off's slack check, which
passes it at +22.2 ps. Both levels fail the report. The top's failing
crosstalk-only hold ends fell from 109 to 5 and its worst from -21.5 to
-0.9 ps. Two earlier top layouts of the same flow during the release
passed it (+30.1 and +34.3 ps setup, +7.2 and +6.4 ps hold), and the
released top, laid out on the final slice and spare plan, does not. The
slice is worse than at release 1.4.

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
one new register. The following table gives the spares used, 28 of the
top's 312, by type.

==================  ====  ==================================
Spare type          Used  Groups
==================  ====  ==================================
``NOR2x1``          6     g04, g22 (2), g23 (3)
``INVx2``           12    g04 (2), g22 (2), g23 (2), and one
                          each in g05, g09, g12, g14, g18,
                          g20 as the ``end_detect_en`` chain
``NAND2x1``         3     g04, g22, g23
``NAND3x1``         1     g23
``AO21x1``          2     g04, g23
``OA21x2``          1     g23
``AO22x1``          2     g04, g23
``DFFHQNx1``        1     g04 (``end_detect_en``)
==================  ====  ==================================

The spares stand 53.7 um from the logic they serve on average. The
register stands beside the configuration logic, and its net to the export
column runs through a chain of six spare inverters over about 400 um. 61
nets were routed again, and the router moved 7 more (two of them clock
nets, whose sinks did not change). The following table gives the shapes
of each changed layer.

=====  ======  =====  ====
Layer  Gone    New    Nets
=====  ======  =====  ====
M1     79      105    62
V1     79      105    62
M2     337     757    65
V2     96      352    58
M3     216     992    60
V3     29      283    38
M4     62      437    39
V4     9       1      5
M5     25      2      5
V5     4       0      2
M6     6       0      2
=====  ======  =====  ====

Eleven masks changed (M1 to M6 and V1 to V5). V0 and V6 to V9, M7 to M9
and the pad layer kept every shape, and the ``[frozen]`` table of the
variant names them. M5, M6 and V5 changed almost only by removal, since
the router routed again every net whose pins changed, and some of those
had wires there. Holding them would need the old wires kept and spliced,
which was not tried.

The following table gives the attempts in order. The flow's figure is the
ECO session's own timing at SS with its extraction, and the sign-off
figure is that of ``make eco-slack``.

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
=========================================  ========  ============  ============

The granted word reaches the queue's write register 100 to 175 ps before
its required time, and four spare levels did not fit. On the read side the
two groups beside the export column could not hold the cone, which drew
spares from groups 50 to 100 um away behind repeaters. The last row
closes sign-off's slack and electrical checks with the released layout.
Against the plan, what was short is spare logic within reach of the
export column: the clusters follow the placed cell count, and the export
column has three of the top's 24 groups.

The ECO'd top is wrong, and it does not ship. Sign-off's gate-level
simulation of the ECO variant (``signoff run signoff/fmc_top_eco.toml``
on the working build, after the fixes below) fails the patched bench's
``commands`` run at every seed: a read of ``control`` after a write of
0xFFFF_FFFC returns 0 where 0x4 is due. Its ``equiv`` check fails on the
new register's next state, and ``make eco-equiv`` ends INCONCLUSIVE (exit
2, no relation found between the registers). A gate-level run of the
``commands`` test on the ECO'd netlist, with the new flop's inputs
printed at each clock edge, shows the cause: at the edge where the
decoded write to 0x00 is asserted, the register's data input still holds
bit 2 of the previous command and changes only after that edge, so the
register loads 0. The data input that the patch took (``_08029_``, the
value of ``u_ingress.stage_key[26]``) lies one pipeline stage off the
write decode. ``edits.py`` matched it by simulation signature, which
pairs registers by name and cannot see in which stage the synthesized
netlist and the routed one take the command word. The read-back term and
the hold and reset terms read as intended. A first reading of the patch,
which named ``u_dispatch.credit_count`` nets as its inputs, came from an
edit list of the earlier base and was wrong. On the snapshot of the first
base the same path passed ``eqcheck`` and sign-off's ``equiv``. Timing,
the frozen layers, electrical and routing checks of the variant passed,
and ``rtl`` passed on random runs, which never write ``control``.

Two faults of the variant itself were mended after the first clean run:
the patched bench used ``inside`` over a set that is not constant, which
Verilator's build for sign-off refused (``eco/tb.patch``), and the new
register, carried by a spare flop that keeps its spare name, had no
partner in sign-off's ``equiv`` and ``rtl`` checks. The variant's
``files.synth`` now names the register as its spare
(``flow/eco/paired_netlist.py``), and ``[[retimed]]`` lists it for the
``rtl`` check.

7. Targets
==========

The following table compares the targets at release 1.4
(``runs/release_1_4.rst``, section 5) and at release 1.5, from the
sign-off runs of the working build with ``--record`` (slice and base top,
commit ``6f755c1`` for the slice and ``e0dc64b`` for the top's rows),
``make own-checks``, ``make hold-classes`` and ``make power-report`` on
the same build. The layouts are those of the release commit.

==================================  ==================  ==================  =====================
Target                              Release 1.4         Release 1.5         Limit
==================================  ==================  ==================  =====================
Slice setup, hold (sign-off)        +23.24, +10.49 ps   +22.19, +6.04 ps    >= 0
Top setup, hold (sign-off)          +60.55, +12.84 ps   +37.18, +5.70 ps    >= 0
Flat setup, hold, four slices       +35.35, +10.49 ps   +24.14, +5.70 ps    +15, +5 ps
Slice ports outside a budget        0                   0                   0
SLVT share, slice and top           11.8%, 1.8%         12.1%, 11.8%        at most 32%
Port register skew (flat)           18.6 ps             43.0 ps             at most 44.45 ps
Channel between slices              4.428 um            4.428 um            at most 10 um
Slice utilization                   56.1%               57.1%               56% (55.5 to 56.5)
Hold buffers, slice and top         1,308, 2,767        1,432, 800          at most 1.4's
Static IR drop, summed (sign-off)   1.215%              1.320%              at most 3%
Static IR drop, summed (floor)      1.22%               1.22%               at most 3%
Descriptor rate, 2,048 flows        1000                1000                at least 990
Slice update rate                   496.1               496.1               at least 495
``desc_ready`` low, 2 to 4 flushes  17 cycles           17 cycles           that of one flush
Power at TT, workload               82.75 mW            83.34 mW            at most 100 mW
Power at TT, sign-off, slice, top   21.02, 93.41 mW     21.32, 95.35 mW     21.5, 95.0 mW (goals)
Spares, slice and top               none                280, 336            about 1%
==================================  ==================  ==================  =====================

Missed: the top's power goal by 0.35 mW (the router's cures and the
slice's 0.3 mW more, four times), the slice's utilization window by
0.6 points (spares 0.5 points), the slice's hold buffers, the router's
crosstalk figures at both levels, and the spares' share. The top's SLVT
share rose with the cures and the repair on crosstalk timing. The top's
hold slack at sign-off fell to +5.70 ps and the flat port register skew
to 43.0 ps of its 44.45 ps window.

8. Sign-off run
===============

``make signoff`` builds and signs off the slice, the base top and the
ECO'd top, and runs the project checks on both tops (with ``make
spare-report`` and ``make xtalk-report``), the ECO's proofs and tests,
the ECO'd top's hand-off and the hold classes (``scripts/signoff.mk``).
It ran from clean clones on six threads, with other runs beside it.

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
=========  ==================================================================

Both clean runs rebuilt the slice with the working build's figures
exactly (setup +22.19, hold +6.04 ps, 21.317 mW), and the run of 6f755c1
the top too (setup +37.18, hold +5.70 ps, 95.349 mW). Beside them, the
working build's sign-off with ``--record`` gave SIGNOFF PASS for the
slice (28 passed, record not compared) and SIGNOFF FAIL for the base top
(28 passed, goals failed on ``power_mw``). The variant's run on the
working build is described in section 6.

9. Open and unchecked
=====================

- The ECO'd top is functionally wrong (section 6) and does not ship, so
  there is no hand-off of it. The metal path, its spare assignment,
  inverter chains, frozen-layer table and timing closure (+12.4 ps setup
  at sign-off) work, but the patch loads the new register from a data
  bit one pipeline stage off its write decode, so ``control`` bit 2
  reads back as 0 in gate-level simulation. The patch generator's
  matching by simulation signature needs a check of the stage of each
  register it reads.
- The base top misses its power goal (95.35 mW against 95.0).
- The router's crosstalk-only timing fails at both levels (section 4):
  slice -188.8 ps setup and -16.5 ps hold, top -6.5 ps and -0.9 ps. The
  slice's ``evt_`` window has no room for the router's deltas under the
  unchanged budgets. These are the router's estimates, not sign-off's.
- Slice hold buffers 1,432 against 1,308; slice utilization 57.1%
  against the 55.5 to 56.5% window; spares at 1.4% of placed cells
  against about 1%.
- The spare plan's finding: the export column, where the change lands,
  holds three of the top's 24 groups, because the clusters follow the
  cell count. The cone drew spares 50 to 100 um away.
- M5, M6 and V5 changed only by the removal of old wires of rerouted
  nets. Keeping those wires was not tried.
- ``make signoff`` of the release commit did not finish within the
  session (table of section 8). Own checks, hold classes and power ran on
  the working build of the same layouts.
- Power and drop are estimates, as at release 1.4. Counter overflow with
  FIN is not tested.
- No limit was found to misstate the requirements, ``signoff/pending`` is
  empty, and no item waits on the sign-off command.
