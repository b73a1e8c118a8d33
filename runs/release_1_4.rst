=============================
Cenote-FMC release 1.4 record
=============================

1. Change
=========

Release 1.4 clocks each of the 34 SRAMs through a clock gate of its own,
so that a macro sees a clock edge only in a cycle in which it is accessed.
The SRAM Liberty charges 1.345 pJ on every edge of the macro clock whatever
``ce_in`` is, and the free-running macro clocks were the largest item of
release 1.3's power report (``doc/power.rst``, section 5). The change is a
new layout of both levels, not an ECO, because it changes the clock
structure of both.

The RTL of record now carries release 1.3: ``eco/rtl.patch``,
``eco/tb.patch`` and ``eco/tests.patch`` were applied to ``rtl/``, ``tb/``
and ``tests/`` in a commit of their own (``2af32b1``), and
``tb/fmc_top_tb.sv`` equals the locked testbench. ``make signoff`` signs
off ``fmc_slice`` and ``fmc_top`` built from ``rtl/``. The ECO variant, its
configuration and its patches left the default targets, and release 1.3
rebuilds from ``d305359``. The flush figures of release 1.3 now come from
the top's own bench, and the five ``flush_low_excess_*`` goals stand in
``signoff/fmc_top.toml``.

The ECO stage (``flow/eco/``) stays as the flow's ECO stage. ``make
eco-null`` ran it on the routed 1.4 top with the RTL of record as its
input: the resynthesized netlist against the routed one gave 0 changed
endpoints, 0 added or removed registers and 0 new cells, so the stage
changes no cell (``build/eco/edits/edits.txt`` of commit ``77fd9b5``).

2. SRAM clock gates
===================

2.1 Plan and review
-------------------

The plan stands in the specification, section 2.1. It was reviewed before
the RTL was committed against the specification and the interface alone.
The six findings and their covers are rows G1 to G6 of
``doc/design_review.rst``, section 4. The wrapper ``fmc_sram_256x128``
passes ``clk`` through ``fmc_clock_gate`` enabled by the macro's enable
register, with the test enable tied low, and nothing at the ports changed.

2.2 Place and clock tree
------------------------

The first slice layout put the gate where release 1.3 had the macro's own
tree buffer. The x1 gate then drove the 25 fF macro clock pin with an edge
of 0.45 ns at SS, the macros were clocked 155 to 203 ps after the
registers, sign-off failed on the slew of eight gate outputs, and a read
path missed setup by 7.7 ps. Each macro now keeps its ``BUFx12`` beside its
pin, behind the gate, and the gate stands beside that buffer. The gate's
delay is made up by feeding it higher in the tree: two levels above the
nearest register leaf's driver in the slice (one level put the macros 9
to 19 ps after the registers and gave 1,367 slice hold buffers), one level
more than release 1.3's SRAM branch at the top.

The following picture shows the gates of ways 0 and 1 of the slice (first
colour) beside the SRAMs' own clock buffers (second colour), at the top
of the channels between the banks, where the SRAM clock pins are
(``make slice-gate-picture``).

.. image:: ../doc/fmc_slice_sram_gates.png

``make sram-clock`` reports each gate's distance from its macro pin, the
macro's clock arrival against the mean register arrival of its level, and
the slacks of its read, its inputs and its gate's enable. The following
table gives the worst SRAM of each level before and after. The slice
before is release 1.3's slice, rebuilt byte for byte from ``2af32b1``. The
top before is a layout of the RTL of record without gates (``2af32b1``),
since release 1.3's top is the ECO'd top of release 1.2.

==========================  ===============  ===============  ===============  ===============
SRAM figure, ps             Slice, before    Slice, 1.4       Top, before      Top, 1.4
==========================  ===============  ===============  ===============  ===============
Clock from register mean,   -5.8 to +5.2     -12.4 to -2.0    +19.5 to +25.3   +54.5 to +56.8
SS
Clock from register mean,   +0.4 to +8.0     -5.6 to -0.6     +22.0 to +26.4   +37.3 to +39.2
FF
Read setup slack, SS        53.9             67.6             412.6            365.4
Input setup slack, SS       362.1            324.5            179.1            391.6
Input hold slack, FF        14.9             15.2             29.7             24.8
Gate enable setup, SS       -                472.3            -                347.2
Gate from macro pin, um     -                1.2 to 2.0       -                2.9 to 3.9
==========================  ===============  ===============  ===============  ===============

The read path of the slice (240 ps derated read, four-way compare, way
select) gained 14 ps, because its macros are now clocked a little ahead of
the registers. The top's SRAMs are clocked 33 ps later than before, which
their read, with 365 ps to spare, can take.

2.3 Tests
---------

``make test-sram-clock`` counted 358,992 clock edges and as many accesses
at the 34 macros in the top's workload run, and passed the reset run. Over
the whole workload run the key banks were accessed in 37.4% to 40.5% of
the cycles, the record banks in 37.5% to 47.1% and each export queue half
in 15.2%. The test failed on the copies with the enable tied high (an edge
with ``ce_in`` low at cycle 4), one cycle late (a cycle with ``ce_in`` high
and no edge at cycle 13), clocked on the falling edge and clocked at both
edges. ``make test-sram-clock-late`` saw both locked benches fail on the
late copy, the top bench on ``exp_data`` unknown while valid at cycle 291
and the slice bench only on its watchdog after 400,000 cycles, because the
slice bench checks no output for unknowns.

3. Power
========

``make power-report`` ran on the layouts of release 1.4 (the slice of
``77fd9b5`` and the top without crosstalk cures, section 4) and, for the
before column, on a layout of the RTL of record without gates
(``2af32b1``, whose slices equal release 1.3's). Release 1.3's own report
read 144.85 mW on its ECO'd top. The workload window is that of every
release, 20,000 cycles at 1,000 descriptors per 1,000 cycles. The
following table gives the power at TT by level, in mW.

============  =========  =========  =========
Run           Before     1.4        Change
============  =========  =========  =========
``u_top``     15.448     8.643      -6.805
``u_slice0``  32.512     19.091     -13.421
``u_slice1``  32.246     18.288     -13.958
``u_slice2``  32.373     18.630     -13.743
``u_slice3``  32.186     18.097     -14.089
Whole         144.764    82.749     -62.015
============  =========  =========  =========

The following table gives the whole design by group, in mW. Leakage is
the leakage of every group together.

==============  =========  =========  =========
Group           Before     1.4        Change
==============  =========  =========  =========
SRAM (macro)    107.682    47.495     -60.187
Sequential      16.544     16.680     +0.136
Combinational   11.036     9.931      -1.105
Clock tree      9.501      8.642      -0.859
Leakage         4.648      4.641      -0.007
Total           144.764    82.749     -62.015
==============  =========  =========  =========

The saving is the clock energy of the SRAM model. Each macro was charged
3.022 mW for its free-running clock, and is now charged 1.345 pJ per edge
only on the 0.386 reads and 0.029 writes per cycle of the window, 1.256 mW
on the mean. An SRAM that gates its clock inside on its enable, as a
compiled memory commonly does, would already draw less than this model
with a free-running clock, so the saving on a real memory would be
smaller, and the figure is an estimate. The clock tree group fell by
0.86 mW because each SRAM's own clock buffer now toggles only on an
access (8.645 mW with the crosstalk repeaters, 8.642 mW without). The
combinational group fell by 0.67 mW with the repeaters (section 4) and
by 0.44 mW with the new layout.

Sign-off's own power check runs each level's workload on its final
netlist. The slice's figure ``power_mw`` fell from 34.33 to 21.02 mW, and
the top's, which counts each slice at its own run's figure, from 152.49
to 93.41 mW. Goals now bound them at 21.5 and 95.0 mW
(``signoff/fmc_slice.toml``, ``signoff/fmc_top.toml``), and ``make
power-report`` fails above 100 mW for the whole design.

The drop analysis counts each SRAM at the larger of its window power and
the statement's 2 mW, which adds 20.50 mW to the 47.50 mW of the SRAMs.
The static drop is then 0.95% on VDD and 0.85% on VSS at the top and
0.27% and 0.24% in each slice, 1.22% and 1.09% summed against 3% (1.75%
and 1.67% at release 1.3). Sign-off's own drop check counts the Liberty
power alone and read 0.333% in the slice.

4. The router's crosstalk repeaters
===================================

The router adds repeaters for nets that their neighbours disturb
(its crosstalk cures), which no limit asks for. Release 1.2 kept them,
because without them the top needed 3,607 hold buffers. Release 1.4 laid
the top out both ways on the same RTL and slice (``make top-final`` with
``NOISE_CURES=1`` and ``0``, commit ``65e2eb6``) and judged the two by the
whole design's power at TT with every sign-off check held. Both passed
sign-off's slack and electrical checks and flat timing
(``tools/xtalk/``, ``make power-report``, ``make flat-timing``). The
following table gives the figures.

============================  ================  ================
Figure                        Cures on          Cures off
============================  ================  ================
Repeaters (``load_slew*``)    6,716             134
Hold buffers                  1,973             2,767
Top setup, hold (sign-off)    +36.3, +11.8 ps   +60.6, +12.8 ps
Flat setup, hold              +35.4, +10.5 ps   +35.4, +10.5 ps
Top power at TT               9.228 mW          8.643 mW
Whole design at TT            83.335 mW         82.749 mW
============================  ================  ================

The layout without the cures draws 0.59 mW less and meets every target
that the other meets, so it is kept (``flow/top/config.mk``,
``NOISE_CURES ?= 0``).

No cure sits over a slice. 5,965 of the 6,716 sit in the 44 um channel
between the slice rows, 389 in the export area, 346 at the export SRAMs
and 16 at the ports. By the nets they serve, 1,807 are on the slices'
``evt_data`` outputs (those of ``u_slice0`` and ``u_slice2``, whose buses
cross about 300 um of channel to the export logic), 1,037 on the export
SRAMs' pins, 928 on the slices' ``upd_*`` inputs, 1,960 in the spine's
own logic, 525 on scan, reset and ``tick`` (378 on the ``scan_en`` tree)
and 336 on ``now`` and ``cfg_*``. They drive 160 mm of wire, a third of
it on M4. Without them the hold buffers grow by 794, most on the
``evt_data`` outputs of the east slices (``u_slice3`` 400 to 968) and on
the SRAM pins (58 to 174), since the slice views hold every output to its
minimum budget and the repeaters had carried that delay.

Sign-off times both without crosstalk. The router's own crosstalk timing
(``set_signoff_aim`` with its crosstalk terms, default factors, on the
sign-off parasitics) sees the following on the two layouts. It is the
router's prediction, correlated with nothing, and no limit asks for it.

============================  ================  ================
Worst slack, failing ends     Cures on          Cures off
============================  ================  ================
SS setup, plain               +37.2 ps, 0       +59.5 ps, 0
SS setup, crosstalk only      -2.4 ps, 3        -16.1 ps, 13
SS setup, whole aim           -37.7 ps, 94      -81.7 ps, 162
FF hold, plain                +11.7 ps, 0       +12.8 ps, 0
FF hold, crosstalk only       -0.4 ps, 2        -21.5 ps, 109
FF hold, whole aim            -15.5 ps, 71      -44.0 ps, 284
============================  ================  ================

On the nets that the cures served, the crosstalk aim leaves the slices'
``upd_*`` inputs at +55.0 ps of setup without them (+155.8 ps with) and
the ``evt_data`` outputs at -41.7 ps (-26.7 ps with). 273 of the 284 hold
misses without the cures are on the export SRAMs' write data inputs.
Neither layout would pass a sign-off that counted crosstalk by the
router's factors, and the layout without the cures misses by more. This
stands as an open item (section 7).

5. Targets
==========

The following table compares the targets of the specification at release
1.3 (``runs/release_1_3.rst``, section 3) and at release 1.4, from the
``make signoff`` of the release (section 6): the sign-off reports of both
levels, flat timing, ``make targets-check``, ``make hold-classes`` and
``make power-report``.

==================================  ==================  ==================  =====================
Target                              Release 1.3         Release 1.4         Limit
==================================  ==================  ==================  =====================
Slice setup, hold (sign-off)        +25.77, +10.09 ps   +23.24, +10.49 ps   >= 0
Top setup, hold (sign-off)          +54.19, +11.50 ps   +60.55, +12.84 ps   >= 0
Flat setup, hold, four slices       +25.77, +10.09 ps   +35.35, +10.49 ps   +15, +5 ps
Slice ports outside a budget        0                   0                   0
SLVT share, slice and top           11.2%, 4.2%         11.8%, 1.8%         at most 32%
Slice port registers from the mean  23.8 ps             18.6 ps             at most 44.45 ps
Port skew, slice and top (SS)       10.7, 9.35 ps       15.9, 7.0 ps        at most 44.45 ps
Channel between slices              4.428 um            4.428 um            at most 10 um
Placed cells, slice and top         19,138, 24,487      19,187, 19,037
Hold buffers, slice and top         1,109, 1,299        1,308, 2,767
Static IR drop, summed (sign-off)   1.893%              1.215%              at most 3%
Static IR drop, summed (floor)      1.75%               1.22%               at most 3%
Descriptor rate, 2,048 flows        1000                1000                at least 990
Slice update rate                   496.1               496.1               at least 495
``desc_ready`` low, 2 to 4 flushes  17 cycles           17 cycles           that of one flush
Die area, slice and top             17,667, 115,748     17,667, 115,748     unchanged
                                    um2                 um2
Power at TT, workload               144.85 mW           82.75 mW            at most 100 mW
Power at TT, sign-off, slice, top   34.33, 152.49 mW    21.02, 93.41 mW     21.5, 95.0 mW (goals)
==================================  ==================  ==================  =====================

Every target is at release 1.3's figure or better but the hold buffers
(section 7) and the slice's setup, which lost 2.5 ps with its new
placement and stays above the +15 ps that flat timing asks for. The slice's port
skew rose from 10.7 to 15.9 ps with its new tree, within its limit.

6. Sign-off run
===============

``make signoff`` builds the slice and signs it off, builds the top on that
slice's views and signs it off, and then runs flat timing, the project
checks (``make sram-clock`` among them), every test, the hand-off views of
both levels and the hold buffer classes. It ran twice from a clean clone
with the locked folder beside it, on six threads, with other runs on the
machine. The following table gives the verdicts.

=========  ========  ==========  ==========  ==============================================
Commit     Duration  fmc_slice   fmc_top     Cause of the failure
=========  ========  ==========  ==========  ==============================================
77fd9b5    68 min    FAIL (28)   FAIL (28)   record: power and the figures of the new
                                             layouts lay outside 2% of ``runs/signoff.csv``,
                                             and the top's flush figures were not in it;
                                             levels and the hand-off then refused the
                                             slice's FAIL
8e05e8d    72 min    PASS (29)   PASS (30)   None, and ``make signoff`` exited 0
=========  ========  ==========  ==========  ==============================================

Between the two runs the figures were recorded with ``signoff run
--record`` on a build of the same commit in the working tree, whose slice
and top equal the first run's byte for byte (``8e05e8d``, both levels
SIGNOFF PASS with record not applicable). No other input changed. In the
first run every project check, test and the hold classes passed, and flat
timing met +35.35/+10.49 ps. The second run exited 0 after 4,313 s. Its verdict lines
were as follows, and its slice and top GDS equal the first run's byte for
byte. ::

  SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS flat-timing: every mode and corner met; table in build/own/flat/ports.txt
  PASS port_register_skew: farthest port register 18.6 ps from the joint mean (u_slice2 at SS), at most 44.45 ps
  PASS ir_drop_sum: top 0.882% + slice 0.333% = 1.215%, at most 3%
  PASS handoff: 26 views, manifest in build/handoff/manifest.json

Every project check, its bad inputs, every test (with ``make
test-sram-clock``, ``make test-sram-clock-late``, ``make test-flush-hold``,
``make test-flush-park`` and ``make test-reset-copies``), the hand-off with
its 15 read-back sessions and the hold classes (1,308 in the slice, 2,767
in the top) passed.

Release 1.3's ``make signoff`` took 106 minutes, with the 1.2 top, the ECO
and the variant's sign-off. Most of release 1.4's run is the top's
sign-off, which took about 42 minutes, most of them in its mutants.

7. Open and unchecked
=====================

- Hold buffers are above release 1.3's figures: 1,308 in the slice
  (1,109) and 2,767 in the top (1,299). In the slice the class of
  register-to-register paths grew from 59 to 195 buffers, 187 of them
  needed at no corner at sign-off, and the ``evt_*`` outputs from 734 to
  835, both with the new placement (``make hold-classes``). In the top the
  slices' ``evt_data`` outputs and the export SRAM pins took the hold delay
  that the crosstalk repeaters had carried (section 4); with the repeaters
  the same layout needed 1,973. No attempt to prune them was made.
- The router's crosstalk timing fails on both top layouts, and by more
  without the cures (section 4). Sign-off does not count crosstalk and no
  limit asks for it.
- With the gate, ``rd_out`` holds the last word where it was unknown, so a
  reader that samples it a cycle late would no longer be caught by an
  unknown value in the sign-off benches. After the release commit, ``make
  test-sram-read-window`` runs five top and five slice bench runs with the
  read data unknown in every cycle that does not follow an access, and
  all pass (``doc/design_review.rst``, G5). Its broken copy, an export
  queue that reads a cycle late, fails with or without the unknowns, so
  it shows that the test can fail, not that the unknowns add a catch.
- The slice bench catches the late-enable copy only on its watchdog,
  because it checks no output for unknowns.
- The edge count runs on the top bench's workload and reset runs in
  ``func`` only. Shift mode's edges at the macros were reasoned, not
  simulated.
- The drop floor of 2 mW is the statement's. A bank at its full rate draws
  up to 3.16 mW by the Liberty, which release 1.3's drop analysis bounds
  (1.75% at 3.17 mW a macro); the 4.16 mW estimate with every input pin
  toggling was not solved.
- The before column of the power tables is a layout of the RTL of record
  without gates. Release 1.3's ECO'd top read 144.85 mW, 0.08 mW above it.
- Mutant survivors: slice 25 and top 28, 96 and 99, as at release 1.3,
  and top control mutant 95, new with the gates. It resets
  ``record_enable_q`` of one record bank to one, which clocks that bank
  during a reset with its enable high, a read that nothing takes. No port
  shows it. ``make test-sram-clock`` catches the same copy since commit
  ``1e442cf``, after the release commit, by an edge during reset. The
  sign-off draw counts only the design's own bench, so 95 stays a survivor
  there (17 of 20 control mutants caught, at least 14 asked).
- Power and drop rest on the SRAM model's typical-only Liberty and are
  estimates. The DRC deck runs on sampled windows, and the open items of
  release 1.3 (``runs/release_1_3.rst``, section 7) stand.
