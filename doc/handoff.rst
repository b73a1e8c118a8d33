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
level, writes the self-contained SDC files of each mode and corner, reads
each view back once with the tool that consumes it, and writes a manifest.
The folder is never committed.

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
``fmc_slice_MODE_CORNER.sdc``     Constraints of each mode (``func``,         The sign-off command's SDC helper: each
(6 files)                         ``shift``) at each corner (SS, TT, FF) as   file names the reference pin that the
                                  signed off, self-contained                  helper chose at its corner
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
``fmc_top_MODE_CORNER.sdc``       Constraints of each mode at each corner as  The sign-off command's SDC helper, as for
(6 files)                         signed off, self-contained                  the slice
================================  ==========================================  ==========================================

1.1 Self-contained SDC files
----------------------------

The project SDC files (``constraints/NAME_MODE.sdc``) source the sign-off
command's SDC helper by its installed path (``/opt/signoff/sdc.tcl``) and
set ``outside`` to ``[at_mean_arrival clk]``. On a built clock tree that
gives ``-clock clk -reference_pin PIN``, where PIN is the clock pin of the
register whose arrival is nearest the mean arrival of the tree at the
corner of the session. The chip integration has neither the helper nor
the sign-off command, and the helper is not the project's, so the
hand-off gives no copy of it and no SDC that sources it. Each hand-off SDC
is instead the project SDC of its mode with every helper call written out
as what the helper gave on the signed-off layout of the level at one
corner:

- the ``source`` line of the helper and ``set outside [at_mean_arrival
  clk]`` become comments, and every ``{*}$outside`` becomes
  ``-clock clk -reference_pin [get_pins {PIN}]``;
- a ``[mean_clock_arrival ...]`` would become its number (no project SDC
  calls it);
- the slice's minimum budgets, which the project SDC picks by
  ``SIGNOFF_CORNER`` through ``by_corner``, become the figures of the
  file's corner.

The header of each file names the level, its sign-off report, the final
DEF, the netlist and SPEF (each with a SHA-256 prefix), the corner and mode
it was resolved at, the helper's answer, the arrival at the chosen pin
against the mean, and the sign-off record that used the same pin. The
helper picks another register at each corner, so each corner has its own
file, and a file holds for that layout and corner only. It is written
again by every ``make handoff``.

The pins that the helper chose on the release 1.4 layouts
(``runs/release_1_4.rst``) are given in the following table, with the
arrival at the pin and the mean over the registers of the tree, in ps, as
the header of each file states them. Each is the same for ``func`` and
``shift``, and the same as in the sign-off's own record of that mode and
corner (``signoff/NAME/timing/MODE/CORNER/effective.sdc``).

=========  ======  ================================================================  =======  ======
Level      Corner  Reference pin                                                     Arrival  Mean
=========  ======  ================================================================  =======  ======
fmc_slice  SS      ``u_update.wb_record_q[19]$_DFF_P_/CLK``                          200.87   200.87
fmc_slice  TT      ``u_evict.output_q[191]$_DFF_P_/CLK``                             152.60   152.60
fmc_slice  FF      ``u_fifo.g_entry[3].word_q[93]$_DFF_P_/CLK``                      126.30   126.30
fmc_top    SS      ``u_dispatch.g_entry[5].entry_key[94]$_DFF_P_/CLK``               399.78   399.78
fmc_top    TT      ``u_export.g_receive[2].g_entry[0].entry_word[124]$_DFF_P_/CLK``  313.11   313.11
fmc_top    FF      ``u_dispatch.g_entry[3].entry_time[16]$_DFF_P_/CLK``              265.40   265.40
=========  ======  ================================================================  =======  ======

The slice means are over 4,957 registers and the top means over 5,551.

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
SDC                         ``constraints/NAME_MODE.sdc``, resolved with the    The checkout, ``make handoff``
                            helper (section 3)
Outlines for the read-back  ``build/NAME/results/final.def``                    ``make slice-final``, ``top-final``
Timing libraries            Kit Liberty, with the sequential libraries from     Whole sign-off of each level
                            sign-off's copies in ``signoff/NAME/liberty/``
Sign-off timing record      ``signoff/NAME/timing/MODE/CORNER/effective.sdc``,  Whole sign-off of each level
                            ``sta.tsv``
==========================  ==================================================  ==================================

The report of each sign-off run (``signoff/NAME/report.json``) must read
``PASS``. It lists the SHA-256 of every input that the run read, and every
source that it lists must have that hash. The slice's report lists the
slice GDS, final DEF and SDC files. The top's report lists the slice GDS,
LEF and Liberty and the top's GDS, final DEF and SDC files. The target
therefore fails in a checkout whose constraints have changed since
sign-off. Netlists and SPEF are written by the sign-off run itself and are
taken as they are. The SDC files are written by the target (section 3).

3. Resolution and read-back
===========================

3.1 Resolution
--------------

After the views are collected, twelve ``resolve-NAME-MODE-CORNER``
sessions (``scripts/handoff/resolve.tcl``, run by ``readback.sh``) time the
project SDC of each level, mode and corner with the helper, as sign-off
does (``signoff help timing``): one OpenROAD session for each mode and
corner, the corner's libraries, the level's sign-off netlist and SPEF,
``SIGNOFF_CORNER``, ``SIGNOFF_ROLE`` and ``SIGNOFF_MODE`` set, ``set
clock_tree_built 1``, the helper and the SDC read from the project root,
the SPEF read again after the SDC, clocks propagated, on-chip variation
and recovery, removal and clock gating checks on. Each session records
every call of a helper proc with what it gave, the helper's mean arrival
and the arrival at the chosen pin, and the worst setup and hold slack of
every port and of the design into ``build/handoff/resolved/``. Two things
make these sessions sign-off's and not a plain timer's:

- The session reads the kit LEF (and the slice LEF at the top) before the
  netlist, so that the helper finds the macros in the database and leaves
  the SRAM (and slice) clock pins out of the tree's registers. In ``sta``,
  which has no database, the helper counts them and picks another register
  (at slice SS ``u_update.wb_key_q[54]$_DFF_P_/CLK``), with setup WNS
  23.17 ps against sign-off's 23.79 ps, the figure of the earlier
  read-back.
- It reads the libraries that sign-off timed with: the kit's, but each
  sequential library from the copy that sign-off wrote into
  ``signoff/NAME/liberty/``, which drops the ``when`` condition of the
  clock gates' CLK to GCLK fall arcs. With the kit's files, in ``shift``
  mode the helper picks other registers, even with the macros left out (at
  slice SS ``u_expiry.idle_low_q[6]$_DFF_P_/CLK``, with setup WNS
  9,149.26 ps against sign-off's 9,134.79 ps).

``handoff.py sdc`` then writes the twelve SDC files (section 1.1). It
fails when a record is missing or cut short, when a helper call of the
SDC was not recorded, when the written file still sources a file, calls a
helper proc, reads the environment or picks budgets by corner, or when
the session disagrees with sign-off's own record of that mode and corner:
the reference pins in ``timing/MODE/CORNER/effective.sdc``, and, to within
0.01 ps, the worst setup and hold slack and the slack of every output port
in ``timing/MODE/CORNER/sta.tsv``. On the release 1.0 outputs the pins are
those of sign-off, and the figures agree to within 0.001 ps (sign-off
writes ns with six digits), at 528 figures for each slice session and 538
for each top session.

3.2 Read-back
-------------

Fifteen sessions read the views back, four at a time on one thread each,
every session within ``HANDOFF_TIME_LIMIT`` (600 s); the resolve sessions
run alike. A session passes only on its own ``PASS`` line with no
``FAIL`` line in its log. A crash, a time-out or a missing file fails it.
The sessions are listed in the following table.

===========================  ==================  =================================  ==================================================
Session                      Tool                Reads                              Fails when
===========================  ==================  =================================  ==================================================
``abstract``                 OpenROAD            Kit LEF, slice LEF, the three      The LEF is not read, has no BLOCK macro
                                                 slice Liberty files, top netlist   ``fmc_slice`` or has another size than the slice
                                                                                    die area. The supply pins are not VDD and VSS. A
                                                                                    Liberty file is not read, has no arcs or has other
                                                                                    pins than the LEF. The top netlist does not link,
                                                                                    a slice instance leaves a pin unconnected or has
                                                                                    no timing model, or the top does not hold 4
                                                                                    slices and 2 SRAMs.
``gds-fmc_slice``,           KLayout             GDS and the level's final DEF      The top cell is not the level's alone, or the count of
``gds-fmc_top``                                                                     slices or SRAMs placed in the top cell or in the
                                                                                    whole hierarchy is wrong. The bounding box is empty
                                                                                    or differs from the die area, the slice cell
                                                                                    differs from the slice outline, or a slice sits
                                                                                    elsewhere than its DEF placement.
``timing-NAME-MODE-CORNER``  Static timer        Libraries of the corner as         A cell has no timing model, a slice is linked to
(12 sessions)                (OpenSTA, ``sta``)  sign-off read them (and the slice  another corner's library, the count of slices or
                                                 Liberty of the corner for the      SRAMs is wrong, or the slice ports differ from the
                                                 top), netlist, SPEF of the         LEF pins. No net gets parasitics, a loaded net gets
                                                 corner, the hand-off SDC of the    none, or a driver is partly annotated. The SDC
                                                 mode and corner, the record of     sources a file, calls a helper proc or reads the
                                                 its resolve session                environment, fails or defines no ``clk``. The
                                                                                    worst setup or hold slack of a port or of the
                                                                                    design differs from the resolve session's by more
                                                                                    than 0.01 ps, or a port is timed in one and not
                                                                                    the other. No path of the top is timed through
                                                                                    ``u_slice0/upd_valid`` and ``u_slice3/evt_valid``.
===========================  ==================  =================================  ==================================================

The timing sessions have neither the helper nor ``clock_tree_built``, as
the receiver has not. They time with the analysis settings of the resolve
session, write each port's figures to
``build/handoff/readback/NAME_MODE_CORNER.ports.tsv`` and compare them
with the resolve record, which is how the hand-off SDC is shown to give
sign-off's port slack: the resolve session equals sign-off (section 3.1),
and the read-back equals the resolve session. Drivers without a load and
tie cells are not required to have parasitics.

3.3 Results
-----------

``make handoff`` on the release 1.0 outputs (``runs/release_1_0.rst``,
the sign-off of commit ``6957e96``) passed every session in 3 min 21 s, of
which the twelve resolve sessions took 2 min and the read-back 1 min 16 s: 19,302 slice cells and 27,432 top cells linked, 20,550 slice
and 28,925 top drivers annotated, 517 signal pins in the LEF and each
slice Liberty file, 4 slices and 34 SRAMs in the top GDS hierarchy.

The worst slacks of the hand-off SDC files in the timing sessions are
given in the following table in ps, beside the figures of the same mode
and corner in each level's sign-off report (``sta.tsv``). Every port's
setup and hold slack equals that of the resolve session (largest
difference 0.0000 ps, at 1,028 figures in each slice session and 954 in
each top session; the slice's four constant outputs ``evt_data[243]``,
``[244]``, ``[253]`` and ``[254]`` have no figure in either), and the
slack of every output port equals sign-off's to within 0.001 ps (526
figures at the slice, 536 at the top), the rounding of sign-off's ns
figures.

=========  =====  ======  ==========  ==========  ==========  ==========
Level      Mode   Corner  Setup WNS   Sign-off    Hold WNS    Sign-off
=========  =====  ======  ==========  ==========  ==========  ==========
fmc_slice  func   SS      23.785      23.785      28.119      28.119
fmc_slice  func   TT      115.995     115.995     16.513      16.513
fmc_slice  func   FF      162.510     162.510     10.114      10.113
fmc_slice  shift  SS      9,134.786   9,134.786   28.119      28.119
fmc_slice  shift  TT      9,226.996   9,226.996   16.513      16.513
fmc_slice  shift  FF      9,273.511   9,273.511   10.114      10.113
fmc_top    func   SS      19.179      19.179      22.657      22.657
fmc_top    func   TT      126.521     126.521     16.539      16.539
fmc_top    func   FF      180.131     180.131     6.521       6.521
fmc_top    shift  SS      5,602.693   5,602.693   22.657      22.657
fmc_top    shift  TT      5,715.048   5,715.048   16.539      16.539
fmc_top    shift  FF      5,776.132   5,776.132   6.521       6.521
=========  =====  ======  ==========  ==========  ==========  ==========

The earlier read-back sourced the project SDC with the helper in ``sta``
with the kit's libraries and without sign-off's recovery, removal and
clock gating checks. It read 23.17 ps setup at slice SS, whose cause is
given in section 3.1, and differed by up to 84 ps in ``shift``.

4. Manifest
===========

``scripts/handoff/handoff.py`` writes ``manifest.json`` and the readable
``manifest.txt`` into ``build/handoff/`` after every read-back has passed,
so a folder without a manifest is not a hand-off. Before writing, it hashes
every copy again and fails on one that is missing, empty or different from
its source, and every SDC file again against the hash it was written with.
``manifest.txt`` also lists the reference pin of each SDC file. The
manifest holds the fields of the following table.

=================  ===============================================================
Field              Content
=================  ===============================================================
``commit``         ``git rev-parse HEAD`` of the checkout that ran the target
``dirty``          True when a tracked file differs from that commit, with the
                   count in ``changed_files``
``signoff``        Verdict, path, version and SHA-256 of each level's report
``views``          Level, view, corner or mode, file, size in bytes, SHA-256,
                   source, and the sign-off runs that read or wrote it. An SDC
                   file also has the SHA-256 of its project SDC
                   (``source_sha256``) and ``resolved``: its corner, reference
                   pins, and the largest difference to the sign-off figures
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
Slice SPEF of one net, ``flat_partial.spef``            ``FAIL handoff-timing fmc_slice func SS: ... loaded nets
                                                        without parasitics``
Top netlist with ``u_slice2`` of an unknown block       ``FAIL handoff-timing fmc_top func FF: 1 cells without a
                                                        timing model``
Slice SDC of ``func`` at SS with the pin chosen at TT   ``FAIL handoff-timing fmc_slice func SS: port slack differs
                                                        from the helper session ...``
Project SDC, which sources the helper, as top FF        ``FAIL handoff-timing fmc_top func FF: SDC is not
                                                        self-contained, line 37 sources a file: source
                                                        /opt/signoff/sdc.tcl``
======================================================  ============================================================

The pin case writes the reference pin of ``fmc_slice_func_TT.sdc`` into a
copy of ``fmc_slice_func_SS.sdc``, and the helper case puts
``constraints/fmc_top_func.sdc`` in place of ``fmc_top_func_FF.sdc``.
On the release 1.0 outputs every case failed as expected, and the target
took 4 min 55 s with the hand-off it rebuilds. With the TT register at
SS, 1,026 of the 1,036 slice figures differ, 1,025 of them by more than
0.01 ps and by up to 5.3 ps (``cfg_active_timeout[0]`` setup 223.77
against 227.83 ps).

6. Limits
=========

The read-back does not compare the slice cell inside the top GDS with the
slice GDS, check the SRAM placements in either GDS (their cells are empty),
or compare a netlist with its GDS, which the sign-off's LVS covers. The
SPEF sessions check annotation, not the extracted values.

The SDC files give sign-off's port slack with the libraries that sign-off
timed with, and the hand-off does not carry them. With the kit's
sequential libraries as shipped, ``func`` gives the same figures at every
level and corner, but in ``shift`` the reference register of five of the
six files (all but the top at TT) is reached by no rising edge of
``clk`` (at slice SS only the falling edge arrives, through its clock
gate), and the port budgets are then not timed (516 of 517 slice ports
and 475 of 476 top ports without a figure). A receiver that times
``shift`` needs clock gate models without that ``when`` condition, as
sign-off's copies in ``signoff/NAME/liberty/``.

Only ``at_mean_arrival`` is resolved by a recorded call. A project SDC
that used the helper in another way (a loop, or ``$outside`` other than
as ``{*}$outside``) makes ``handoff.py sdc`` fail rather than write a
file that depends on it.
