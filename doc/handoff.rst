=========================
Cenote-FMC hand-off views
=========================

1. Views
========

The design is handed off as two levels. The slice ``fmc_slice`` is given
with the views that a top-level integration needs to place it, and the top
``fmc_top`` is given as the assembly, with the four slices merged into its
GDS. ``make handoff`` copies every view from the final files and the whole
sign-off runs of both levels into ``build/handoff/``, one folder for each
level, reads each view back once with the tool that consumes it, and
writes a manifest. The folder is never committed.

The views of the slice are listed in the following table.

================================  ==========================================  ==========================================
File                              Models                                      Leaves out
================================  ==========================================  ==========================================
``fmc_slice.gds``                 Every drawn layer of the routed slice,      The SRAM layout, since
                                  with its pin labels                         ``fakeram_256x128`` is a cell without
                                                                              shapes (8 instances)
``fmc_slice.lef``                 Abstract for all four instances: outline,   Everything inside the outline but the pin
                                  signal pins, supply pins on the M6 straps,  shapes
                                  M1 to M6 blocked
``fmc_slice_slow.lib``,           Timing model at SS, TT and FF, with the     The top's driving cells, uncertainty and
``fmc_slice_typical.lib``,        slice's clock tree counted into every arc   derates, which the top applies itself
``fmc_slice_fast.lib``
``fmc_slice.v``                   Logic cells, SRAMs, clock tree and ties of  Taps, fill and decap cells, supply
                                  the routed slice                            connections
``fmc_slice_SS.spef``,            Extracted parasitics of every routed net    Corner-specific wire values. The kit has
``fmc_slice_TT.spef``,                                                        one set of extraction rules, so the three
``fmc_slice_FF.spef``                                                         files are equal.
``fmc_slice_func.sdc``,           Constraints of each mode as signed off,     Nothing
``fmc_slice_shift.sdc``,          and the sign-off command's SDC helper that
``sdc.tcl``                       they source for the port budgets
================================  ==========================================  ==========================================

The views of the top are listed in the following table.

================================  ==========================================  ==========================================
File                              Models                                      Leaves out
================================  ==========================================  ==========================================
``fmc_top.gds``                   The routed top with the slice layout as     The SRAM layout, since
                                  cell ``fmc_slice`` (4 instances), whose     ``fakeram_256x128`` is a cell without
                                  own via cells are renamed                   shapes (2 in the top, 34 in the whole
                                                                              hierarchy)
``fmc_top.v``                     Top cells, with the four slices and the     The slice contents, taps, fill and decap
                                  two export SRAMs as leaf cells              cells, supply connections
``fmc_top_SS.spef``,              Extracted parasitics of the top's nets      The nets inside the slices, which the
``fmc_top_TT.spef``,                                                          slice SPEF gives
``fmc_top_FF.spef``
``fmc_top_func.sdc``,             Constraints of each mode as signed off,     Nothing
``fmc_top_shift.sdc``,            with the SDC helper
``sdc.tcl``
================================  ==========================================  ==========================================

The mode files source the SDC helper by its installed path
(``/opt/signoff/sdc.tcl``). The copy beside them is unchanged and lets a
receiver without the sign-off command point the ``source`` line at it.

2. Sources
==========

``make handoff`` builds no layout and depends on no layout stage. Every
source must already exist, and the target stops with a list of the missing
files otherwise. The sources are given in the following table, with
``build/`` standing for ``$(BUILD)`` and ``signoff/`` for
``$(HANDOFF_SIGNOFF)``, which defaults to ``$(BUILD)/signoff``.

==========================  ==================================================  ==================================
View                        Source                                              Made by
==========================  ==================================================  ==================================
Slice GDS                   ``build/fmc_slice/results/final.gds``               ``make slice-final``
Slice LEF and Liberty       ``build/fmc_slice/abstract/``                       ``make slice-views``
Top GDS                     ``build/fmc_top/results/final.gds``                 ``make top-final``
Netlists                    ``signoff/NAME/layout/final.v``                     Whole sign-off of each level
SPEF                        ``signoff/NAME/parasitics/CORNER.spef``             Whole sign-off of each level
SDC                         ``constraints/NAME_MODE.sdc`` and what it sources   The checkout
Outlines for the read-back  ``build/NAME/results/final.def``                    ``make slice-final``, ``top-final``
==========================  ==================================================  ==================================

The report of each sign-off run (``signoff/NAME/report.json``) must read
``PASS``. It lists the SHA-256 of every input that the run read, and every
source that it lists must have that hash. The slice's report lists the
slice GDS, final DEF and SDC files. The top's report lists the slice GDS,
LEF and Liberty and the top's GDS, final DEF and SDC files. The target
therefore fails in a checkout whose constraints have changed since
sign-off. Netlists and SPEF are written by the sign-off run itself and are
taken as they are.

3. Read-back
============

Nine sessions read the views back, four at a time on one thread each,
every session within ``HANDOFF_TIME_LIMIT`` (600 s). A session passes only
on its own ``PASS`` line with no ``FAIL`` line in its log. A crash, a
time-out or a missing file fails it. The sessions are listed in the
following table.

=========================  ==================  =================================  ==================================================
Session                    Tool                Reads                              Fails when
=========================  ==================  =================================  ==================================================
``abstract``               OpenROAD            Kit LEF, slice LEF, the three      The LEF is not read, has no BLOCK macro
                                               slice Liberty files, top netlist   ``fmc_slice`` or has another size than the slice
                                                                                  die area. The supply pins are not VDD and VSS. A
                                                                                  Liberty file is not read, has no arcs or has other
                                                                                  pins than the LEF. The top netlist does not link,
                                                                                  a slice instance leaves a pin unconnected or has
                                                                                  no timing model, or the top does not hold 4
                                                                                  slices and 2 SRAMs.
``gds-fmc_slice``,         KLayout             GDS and the level's final DEF      The top cell is not the level's alone, or the count of
``gds-fmc_top``                                                                   slices or SRAMs placed in the top cell or in the
                                                                                  whole hierarchy is wrong. The bounding box is empty
                                                                                  or differs from the die area, the slice cell
                                                                                  differs from the slice outline, or a slice sits
                                                                                  elsewhere than its DEF placement.
``timing-NAME-CORNER``     Static timer        Kit Liberty of the corner (and     A cell has no timing model, a slice is linked to
(6 sessions)               (OpenSTA)           the slice Liberty of the corner    another corner's library, the count of slices or
                                               for the top), netlist, SPEF of     SRAMs is wrong, or the slice ports differ from the
                                               the corner, one SDC                LEF pins. No net gets parasitics, a loaded net gets
                                                                                  none, or a driver is partly annotated. The SDC
                                                                                  fails or defines no ``clk``, or no path of the top
                                                                                  is timed through ``u_slice0/upd_valid`` and
                                                                                  ``u_slice3/evt_valid``.
=========================  ==================  =================================  ==================================================

The timing sessions read the ``func`` SDC at SS and FF and the ``shift``
SDC at TT, so that each SDC is read once or more at every level. Drivers
without a load and tie cells are not required to have parasitics.

In the release run (commit ``6957e96``, ``runs/release_1_0.rst``) every
read-back session passed: 19,302 slice cells and 27,432 top cells linked,
4 slices and 34 SRAMs in the top GDS hierarchy. Hold of the ``func`` SDC
at FF equals the sign-off figures (top +6.52 ps, slice +10.11 ps), and
setup at SS lies within 0.7 ps of them (top +19.12 against +19.18 ps,
slice +23.17 against +23.79 ps). The tables below are from the first
run of the target.

The results of ``make handoff`` at commit ``bb59c28``, on the databases of
the slice of commit ``f137cb8`` and the top of commit ``733de73`` with
their passing whole sign-offs, are given in the following table. Every
session passed, and the target took 49 s.

=======================  ===============================================================
Session                  Result
=======================  ===============================================================
``abstract``             181.764 by 97.2 um, 517 signal pins in the LEF and in each
                         Liberty file (1,028 arc sets), 4 slices and 2 SRAMs linked
``gds-fmc_slice``        181.764 by 97.2 um, 8 SRAMs in the top cell
``gds-fmc_top``          481.14 by 240.57 um, 4 slices and 2 SRAMs in the top cell,
                         34 SRAMs in the hierarchy
``timing-fmc_slice-*``   18,667 cells linked, 19,944 of 20,010 drivers annotated
``timing-fmc_top-*``     29,231 cells linked, 30,726 of 30,940 drivers annotated
=======================  ===============================================================

The worst slacks of the timing sessions are given in the following table
in ps, beside the figures of the same mode and corner in each level's
sign-off report. The read-back judges whether the views can be read, not
timing. Setup and hold in ``func`` at SS and FF agree to within 0.05 ps
but for slice hold at SS and top setup at FF, and the ``shift`` figures at
TT differ by up to 84 ps. The cause has not been traced. Each session
holds one corner, and the SDC helper picks the reference register of the
port budgets over the corners of its session, so it can pick another
register than a session that holds several corners.

=========  ======  =====  ==========  ==========  ==========  ==========
Level      Corner  Mode   Setup WNS   Sign-off    Hold WNS    Sign-off
=========  ======  =====  ==========  ==========  ==========  ==========
fmc_slice  SS      func   48.72       48.72       17.28       17.68
fmc_slice  TT      shift  9,400.06    9,316.16    16.74       16.74
fmc_slice  FF      func   288.31      288.31      10.32       10.32
fmc_top    SS      func   20.49       20.49       22.92       22.92
fmc_top    TT      shift  5,720.08    5,719.75    14.62       14.80
fmc_top    FF      func   189.06      188.35      4.32        4.32
=========  ======  =====  ==========  ==========  ==========  ==========

4. Manifest
===========

``scripts/handoff/handoff.py`` writes ``manifest.json`` and the readable
``manifest.txt`` into ``build/handoff/`` after every read-back has passed,
so a folder without a manifest is not a hand-off. Before writing, it hashes
every copy again and fails on one that is missing, empty or different from
its source. The manifest holds the fields of the following table.

=================  ===============================================================
Field              Content
=================  ===============================================================
``commit``         ``git rev-parse HEAD`` of the checkout that ran the target
``dirty``          True when a tracked file differs from that commit, with the
                   count in ``changed_files``
``signoff``        Verdict, path, version and SHA-256 of each level's report
``views``          Level, view, corner or mode, file, size in bytes, SHA-256,
                   source, and the sign-off runs that read or wrote it
``read_back``      Result and summary line of each session
``notes``          What the views leave out, as in section 1
=================  ===============================================================

The commit is that of the hand-off build. The databases carry no commit of
their own, so the sign-off hashes are what ties the views to the runs that
judged them.

5. Bad inputs
=============

``make test-handoff`` runs ``make handoff`` and then feeds the collection
and each read-back a broken copy, expecting the failure line of the
following table. Broken copies are written to ``build/handoff_tests/``,
and the SPEF of one net is ``tests/cases/flat_partial.spef``.

======================================================  ============================================================
Input                                                   Expected line
======================================================  ============================================================
An empty build folder                                   ``FAIL handoff: .../fmc_top/results/final.gds is missing``
Slice LEF with one line added                           ``FAIL handoff: ...fmc_slice.lef differs from the file that
                                                        sign-off of fmc_top read``
Slice LEF cut off after 2,000 lines                     ``FAIL handoff-abstract: LEF not read``
Slow slice Liberty cut off after 200,000 bytes          ``FAIL handoff-abstract: ...fmc_slice_slow.lib not read``
Top GDS without the cell ``fmc_slice``                  ``FAIL handoff-gds fmc_top: no cell fmc_slice``
Slice SPEF of one net, ``flat_partial.spef``            ``FAIL handoff-timing fmc_slice SS: ... loaded nets without
                                                        parasitics``
Top netlist with ``u_slice2`` of an unknown block       ``FAIL handoff-timing fmc_top FF: 1 cells without a timing
                                                        model``
======================================================  ============================================================

At commit ``bb59c28`` every case failed as expected, and the target took
1 min 22 s with the hand-off it rebuilds.

6. Limits
=========

The read-back does not compare the slice cell inside the top GDS with the
slice GDS, check the SRAM placements in either GDS (their cells are empty),
or compare a netlist with its GDS, which the sign-off's LVS covers. The
SPEF sessions check annotation, not the extracted values. The SDC helper
copy is not itself read back, since the mode files source the installed
one.
