==============================
Cenote-FMC project checks
==============================

1. Checks
=========

Sign-off judges the slice and the top each on its own. The slice is timed
against its port budgets and the top against the slice's Liberty view, so
no run of it sees a path that crosses the partition edge as it is built,
shifts a scan chain, or measures a target that is set across both levels.
The project's own checks cover these. Each is a make target
(``scripts/own_checks.mk``), prints one ``PASS`` or ``FAIL`` line per item
and exits non-zero on any ``FAIL``. A missing input, a line that cannot be
read, a crash or a time-out is a ``FAIL``, never a pass.

The following table lists the checks and the limit that each applies.

=================  ==========================================  ============================================
Target             Measures                                    Limit
=================  ==========================================  ============================================
``flat-timing``    Setup and hold WNS and TNS of the whole     Every slack at least 0, and the slack through
                   design, both modes, SS, TT and FF, and the  each slice port of each instance at most
                   slack through each slice port in each       0.5 ps below the slice alone, setup at SS,
                   instance                                    hold at SS, TT and FF (section 3.1)
``rebudget``       New slice port budgets from the last        None, it prints and changes nothing
                   flat run
``scan-sim``       A pattern shifted through every chain of    No bit lost or changed, inversions counted
                   both levels on the final netlists
``xcheck``         Control outputs of the top and of every     No unknown value from four edges after the
                   slice after reset, in four states, on the   reset is asserted to the end of the run
                   RTL and the synthesized netlists
``targets-check``  Utilization, SLVT share, channels, pin      56% utilization on the routed slice, SLVT at
                   sides, macro orientation, port register     most 32% at each level, channels at most
                   skew across the levels, summed static       10 um, pins on their edges, no rotated macro,
                   drop                                        3% summed drop
``cell-list``      Cells of ``flow/dont_use.txt`` in the       None of kind ``never``, no more scan flops
                   final DEF of each level against its         than registers, the RTL's clock gates
                   synthesis netlist, fill, tap and decap      unchanged (section 9)
                   left out
``sram-clock``     Each SRAM's clock gate, its distance from   Every SRAM behind a clock gate, each gate
                   the SRAM's clock pin, and the SRAM's clock  within 10 um of its SRAM's clock pin, and
                   arrival against the register mean and its   the rest reported (specification, section
                   read, input and gate enable slacks, both    2.1)
                   levels at SS and FF
``spare-report``   Spare cells of each level by group, role    Every group holds each role of
                   and cell type, group centres, the largest   ``flow/spares.txt`` in its planned cell and
                   distance from a placed cell to a spare of   count, every spare placed, the distance at
                   each role, spare share and utilization      most 40 um in the slice and 85 um in the top
``xtalk-report``   The router's crosstalk-aware timing of      No crosstalk-only hold end below 0 ps at FF
                   both routed levels, setup at SS and hold    and no crosstalk-only setup end below 0 ps
                   at FF, each plain, crosstalk only and       at SS, at either level, the rest reported
                   under the whole aim                         (section 11)
=================  ==========================================  ============================================

``make own-checks`` runs the eight checks and ``make test-own-checks`` runs
each of them on its bad input (section 7). Scripts and the testbenches are
kept in ``scripts/own/``. The simulator command lines are in ``tools/``.

2. Inputs
=========

Every input is a make variable, so that the same targets run on the placed
databases now and on the routed ones later. The defaults are the files
that the layout flow and sign-off leave after a whole run.

======================  ===================================================  =============
Variable                Default                                              Used by
======================  ===================================================  =============
``OWN_VIEWS``           ``build/signoff``, holding ``NAME/layout/final.v``   flat-timing,
                        and ``NAME/parasitics/SS.spef`` and ``FF.spef``      scan-sim
``OWN_CLOCKS``          ``propagated`` (``ideal`` before the clock tree)     flat-timing
``SCAN_SLICE_NETLIST``  the slice netlist under ``OWN_VIEWS``                scan-sim
``SCAN_TOP_NETLIST``    the top netlist under ``OWN_VIEWS``                  scan-sim
``SCAN_LEVELS``         ``fmc_slice fmc_top``                                scan-sim
``XCHECK_*_NETLIST``    ``build/NAME/synth/NAME.v``                          xcheck
``TARGETS_STAGE``       ``route``                                            targets-check
``TARGETS_SLICE_DEF``   ``build/fmc_slice/results/final.def``                targets-check
``TARGETS_TOP_DEF``     ``build/fmc_top/results/final.def``                  targets-check
``TARGETS_SLICE_LEF``   ``build/fmc_slice/abstract/fmc_slice.lef``           targets-check
``TARGETS_REPORTS``     ``build/signoff`` (``NAME/report.json``)             targets-check
``TARGETS_FLAT``        ``build/own/flat``                                   targets-check
======================  ===================================================  =============

``make own-placed-views`` writes netlists and placement estimates of the
parasitics of both placed levels into ``build/own/placed`` in the same
layout, so that ``OWN_VIEWS=build/own/placed`` serves until the final
views exist. ASAP7 has one set of layer values, so the SS and FF estimates
are the same file.

3. Flat timing
==============

3.1 Method
----------

Each of twelve sessions of the static timer (``scripts/own/flat_timing.tcl``)
reads the Liberty of one corner, the slice netlist and the top netlist,
links ``fmc_top``, reads the top's SPEF and the slice's SPEF once for each
of ``u_slice0`` to ``u_slice3`` with ``read_spef -path``, and then the
top's SDC of the mode. With ``OWN_CLOCKS=propagated`` the clocks are
propagated and the port budgets of the top count from the mean arrival of
the built tree. Six sessions time the flat design in ``func`` and
``shift`` at SS, TT and FF. Six time the slice alone against its own SDC
in the same modes and corners, which the port budgets and the rebudget
need. The sessions run four at a time on one thread each
(``scripts/own/flat_timing.sh``), each within 1,200 s.

A session fails when a loaded net has no parasitics. Drivers with no load
(spare SRAM outputs) and tie cells are left out of that count.

The slack through a slice input in an instance is the worst slack at the
leaf pins inside the instance that the port net reaches. The slack through
an output is the worst slack at the leaf pins and top ports outside the
instance. Every path through those pins crosses the port. The report
(``scripts/own/flat_report.py``) groups the ports as in the following
table, with the budget that ``constraints/fmc_slice_func.sdc`` gives each.

==============  =========  ======================================
Group           Direction  Ports
==============  =========  ======================================
``upd_*``       in         every ``upd_`` input
``upd_credit``  out        ``upd_credit``
``evt_*``       out        ``evt_valid``, ``evt_data``
``evt_credit``  in         ``evt_credit``
``now``         in         ``now``
``cfg_*``       in         ``cfg_idle_timeout``, ``cfg_active_timeout``,
                           ``cfg_expire_en``
``stat_*``      out        the seven ``stat_`` pulses
``rst_n``       in         ``rst_n``
``scan_*``      in         ``scan_en``, ``scan_in``
``scan_out``    out        ``scan_out``
==============  =========  ======================================

The table is written to ``build/own/flat/ports.txt``. Clock arrivals at
the port registers are measured only with propagated clocks (section 6).

The slice is closed alone against these budgets. Its own slack bounds the
flat paths through a port only while the outside delay in every instance
keeps within them, which the check judges for every port of every
instance. A maximum is judged by the setup slack at SS. A case fails when
the flat slack through the port lies more than 0.5 ps below the slack of
the slice alone through the same port.

A minimum is judged on the outside arrival itself, at SS, TT and FF. The
minimum budgets count from the early clock of the slice register that the
sign-off helper takes as reference, the register whose arrival lies
nearest the mean of the slice's registers, and each flat session takes
the same register in every instance. An input's outside arrival is its
earliest arrival at its first leaf inside the instance, less that clock.
For an output it is the hold slack that the top leaves behind the port,
less the port's earliest change after that clock, that is the earliest
change that the top would still hold. A case fails when the outside
arrival lies more than 0.5 ps below the budget. A functional port is
judged in ``func`` mode and a scan port in ``shift`` mode, since in shift
every flop takes its scan input. In the shift sessions the timer passes
no clock through a clock gate whose test enable is held, so the reference
there is the register nearest the mean of those that stay clocked.

The hold slacks of the slice alone and flat are not compared for the
minimum. They differ also by the common clock credit, which the slice
alone takes between its reference register and the capturing register and
which a path from the top cannot have, and by paths that ``scan_en``
switches off in the slice alone but not in the flat design. On the
release 1.0 views that comparison listed 52 cases, and on a later layout
42, all in shift mode, where the flat hold of each port equalled its flat
hold in ``func``.

The following table shows a case of each kind as printed.

=======  =======  ==========  ===================================================
Budget   Judged   Corners     Case as printed
=======  =======  ==========  ===================================================
Maximum  Setup    SS          ``u_slice2/upd_key[3] func max by 20.0``
Minimum  Arrival  SS, TT, FF  ``u_slice0/upd_key[3] func FF min by 15.0 (outside
                              30.0)``
=======  =======  ==========  ===================================================

Either kind fails the check even where the flat slack itself is positive,
because sign-off of the slice then no longer covers the paths through
that port. The report lists the first twelve cases over a maximum and the
twelve worst below a minimum, followed by a table of every case below a
minimum, and the port cases with no timed path (constant or unloaded
bits), which are not judged. A port without a result in any mode, corner
or instance fails the check. The check ends with one ``FAIL`` line for
negative flat slack, one for maximum budgets and one for minimum budgets,
each where it applies. With ideal clocks (placed views) there is no
reference register, and the minimum falls back to the comparison of hold
slacks.

3.2 Rebudget
------------

``make rebudget`` (``scripts/own/rebudget.py``) reads the results of the
last ``flat-timing``. For a port with budget B, the delay outside the slice
in instance i, counted from the slice's mean clock arrival, is B plus the
slack of the slice alone less the flat slack in i, for setup at SS. For
hold it is B plus the flat hold slack in i less the hold slack alone, at SS
and FF. The new budget of each group is the worst of these over its ports
and the four instances, rounded outward to 5 ps as in :doc:`budgets`. The
script prints the new budgets beside the old ones and where each worst
case lies. It writes no file, so that the single rebudget is applied once
by hand.

3.3 Latest figures
------------------

The figures below come from ``make own-placed-views`` and ``make
flat-timing OWN_VIEWS=build/own/placed OWN_CLOCKS=ideal`` at commit
831985b. The inputs were the placed slice
(``build/fmc_slice/results/3_place.odb``, sha256 24e5b1232cab..., of the
182.142 um outline) and the placed top
(``build/fmc_top/results/3_place.odb``, 45f43a8fac41..., placed on the
earlier 179.82 um slice view), with placement estimates of the parasitics
and ideal clocks. Neither level had a clock tree, so these figures only
show that the check runs. They are not the "before" column of the
rebudget, which must come from the routed levels with propagated clocks.
The whole design is given in the following table, in ps.

=======  =====  ======  =========  =========  ========  ========
Context  Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  =====  ======  =========  =========  ========  ========
flat     func   SS      -95.56     -465.35    28.73     0.00
flat     func   FF      85.02      0.00       -6.57     -134.01
flat     shift  SS      5460.44    0.00       28.73     0.00
flat     shift  FF      5641.02    0.00       -6.57     -134.01
slice    func   SS      27.57      0.00       27.77     0.00
slice    func   FF      271.51     0.00       -6.57     -33.50
=======  =====  ======  =========  =========  ========  ========

The check failed on these inputs, as it must, because of the setup and
hold misses above. The port groups of the same run are listed in the
following table. Slack is in ps, setup at SS and hold the worse of SS and
FF, in the functional mode. Alone is the slice timed by itself.

==========  ===  ===  =====  =======  =======  =======  =======  ======  ======  ======  ======
Group       Max  Min  Alone  Setup 0  Setup 1  Setup 2  Setup 3  Hold 0  Hold 1  Hold 2  Hold 3
==========  ===  ===  =====  =======  =======  =======  =======  ======  ======  ======  ======
upd_*       290  35   359.1  81.9     307.4    103.2    300.6    65.9    63.4    72.3    64.4
upd_credit  245  0    459.4  521.4    564.5    564.2    556.0    117.5   101.2   100.6   105.5
evt_*       305  0    222.5  140.1    332.6    110.3    322.6    80.2    46.8    98.4    55.5
evt_credit  345  35   356.1  499.0    548.0    515.8    568.9    134.6   100.2   129.0   96.7
now         300  35   482.0  390.9    366.0    432.7    366.7    103.1   150.9   102.8   149.7
cfg_*       300  35   454.6  429.6    331.9    401.5    333.6    89.6    148.5   91.7    147.7
stat_*      270  0    349.2  544.1    405.2    533.1    409.6    86.5    151.3   93.0    141.3
rst_n       300  35   492.7  355.2    443.7    358.1    357.9    182.7   158.4   180.2   194.2
scan_*      300  35   523.3  250.7    92.6     250.6    117.7    47.5    134.3   47.8    132.4
scan_out    315  0    317.5  -85.7    -18.0    -95.6    -56.5    254.3   206.3   265.3   205.8
==========  ===  ===  =====  =======  =======  =======  =======  ======  ======  ======  ======

The worst setup path is a slice ``scan_out`` into the top's ``scan_out``
port, as in the top placement record. The hold misses of -6.57 ps lie
inside the slice, where the slice alone shows the same figure at FF.
``make rebudget`` on the same results printed budgets between 185 ps
(``upd_credit``) and 735 ps (``scan_*``), which are not to be applied,
because they rest on ideal clocks and estimates.

The slice context was also run once by hand on the routed slice, with
propagated clocks, on ``build/fmc_slice/results/6_final.v`` and the
flow's ``6_final.spef`` (sha256 6d1f00849dc1...), to see the clock and
annotation parts work on an extracted, clocked design. Every loaded net was
annotated. The following table gives the result, in ps. It was not
compared with sign-off's own extraction, and the setup figure lies 23 ps
below the +44.1 ps that the slice routing record quotes from sign-off.

======  =========  ========
Corner  Setup WNS  Hold WNS
======  =========  ========
SS      +20.92     +20.39
FF      +280.65    +9.04
======  =========  ========

4. Scan shift
=============

``scripts/own/scan_chains.py`` follows every chain in the netlists, from
``scan_in[i]`` to ``scan_out[i]``, through repeaters and inverters and
through each slice instance, whose chain it takes from the slice netlist.
It fails on a chain that forks into two scan inputs, ends nowhere or loops.
It gives each chain's length and its count of inversions, which includes
one for every SDFH flip-flop, since SDFH has only a QN output.
``scripts/own/scan_tb.py`` then writes a testbench for each level that
holds ``scan_en`` high, shifts a 32-bit LFSR sequence into every chain at
once, and compares 300 bits at each ``scan_out`` from the chain's length
on, inverted where the chain has an odd count. The simulator runs it on
the netlists with the kit's cell models in place, without their specify
blocks, from unknown state. Each run is stopped after 600 s.

The simulator was chosen over Verilator because Verilator ignores the
kit models' specify blocks, which drive the delayed copies of their inputs,
so that every flip-flop of a Verilator run stays at its start value (a
first run of the slice chains lost about half of the bits).

The latest results are listed in the following table, from ``make
scan-sim`` at commit 831985b. The placed netlists were those of section
3.3, and the routed slice netlist was ``build/fmc_slice/results/6_final.v``
(sha256 8f4a06e4330e...), run with ``SCAN_LEVELS=fmc_slice``.

============  =====  ==============================  ======================  ==========
Netlists      Level  Chains                          Flops                   Mismatches
============  =====  ==============================  ======================  ==========
Placed views  slice  2                               2,479 and 2,478         0
Placed views  top    8 through the slices, 2 own     2,479 or 2,478; 2,760   0
Routed slice  slice  2, with 6 and 20 inverters      2,479 and 2,478         0
============  =====  ==============================  ======================  ==========

Not run yet: the routed top, which does not exist. The top netlist of the
run above has no scan pipeline registers at the top.

5. Unknown outputs after reset
==============================

``scripts/own/xcheck_tb.sv`` holds ``rst_n`` low from the first edge for
ten cycles with every register unknown, then runs the reset sweep, 64
packets of 12 flows with ticks between them, a timeout write, a register
read, a counter read, a flush and 40 ticks with the export port stalled
one cycle in four. From the fourth edge on it samples ``desc_ready``,
``exp_valid`` and, at each slice instance, ``upd_credit``, ``evt_valid``
and the seven ``stat_`` outputs at every falling edge, and fails if any of
them is unknown, if a descriptor waits more than 3,000 cycles, or if fewer
than 68 descriptors are taken or no word is exported. It runs in four
states on the RTL and on the synthesized netlists of both levels.

The SRAM and clock gate models are those of ``tests/models``. The kit's
SRAM model ORs each write into the old word, so that a word that starts
unknown stays unknown after the reset sweep has written it. With that
model the first run showed ``stat_active`` unknown in every slice from the
sweep's end and ``evt_valid`` unknown ten cycles later, after which the
descriptor port stopped. Those values come from the model and not from
the design.

The latest results are listed in the following table, from ``make xcheck``
at commit 831985b, whose RTL is that of commit 71ef7b8. The netlists were ``build/fmc_slice/synth/fmc_slice.v``
(sha256 e92fe1977e53...) and ``build/fmc_top/synth/fmc_top.v``
(fd4a297f8648...).

========  =======  ========  ========  =======
Design    Samples  Accepted  Exported  Unknown
========  =======  ========  ========  =======
RTL       1,322    68        12        0
Netlists  1,322    68        12        0
========  =======  ========  ========  =======

The synthesized netlists have no scan, so the netlist run does not cover
the scan multiplexers of the final netlists.

6. Targets
==========

``scripts/own/targets_check.py`` judges the items below. Utilization, the
SLVT share, the slice pin side and macro orientation are items of the
project's floorplan check (``scripts/check_floorplan.tcl``), which
``targets-check`` runs on each level's DEF and whose lines it reads. The
others it measures itself, from the top's DEF, the slice LEF, the
``flat-timing`` results and the sign-off reports.

=============================  =============================================  =========================
Item                           Measure                                        Limit
=============================  =============================================  =========================
``slice_utilization``          Standard cells over the core less the SRAMs    55.5 to 56.5% at route
``slice_slvt_share``           SLVT cells of all cells, slice                 32%
``top_slvt_share``             SLVT cells of all cells, top                   32%
``slice_pin_side``             Every signal pin on the south edge             none off it
``slice_macro_orientation``    SRAMs R0 or MY                                 none rotated
``top_macro_orientation``      Slices R0 or MX, SRAMs R0 or MY                none rotated
``channel_width``              Gap between the two slices of each row         10 um
``top_pin_sides``              Each signal pin on the edge that the           none off it
                               interface gives (west: ``clk``, ``rst_n``,
                               ``desc_``, ``tick``, ``scan_en``,
                               ``scan_in``; east: ``exp_``, ``scan_out``)
``port_register_skew``         Late clock arrival at the port registers of    44.45 ps from the mean
                               each slice instance and at the top registers
                               that face it, farthest from their joint mean
``ir_drop_sum``                Top ``ir_drop_pct`` plus slice                 3%
                               ``ir_drop_pct``, from each level's
                               ``report.json``
=============================  =============================================  =========================

The specification gives no number for the skew across the levels. The
slice budgets count from the slice's mean arrival and the top's from its
own, so any offset between them is taken from the port paths. The check
applies the window that sign-off holds each level's port registers to on
ASAP7, 5% of the period, to both levels together. The mean and spread of
each group, the insertion delay, are printed as ``INFO`` lines and are not
judged.

The latest results are listed in the following table, from ``make
targets-check TARGETS_SLICE_DEF=build/fmc_slice/results/6_final.def
TARGETS_TOP_DEF=build/fmc_top/results/3_place.def
TARGETS_SLICE_LEF=build/try/slice_views/fmc_slice.lef`` at commit
831985b, which is the routed slice (``6_final.def``, sha256
8500e29754fa...), the placed top and the slice view that the top was
placed with.

=============================  ======  ============================================
Item                           Result  Figure
=============================  ======  ============================================
``slice_utilization``          pass    55.8% (3,266 of 5,854 um2)
``slice_slvt_share``           pass    1.6% of 42,952 cells
``slice_pin_side``             pass    517 signal pins on the south edge
``slice_macro_orientation``    pass    8 SRAMs, none rotated
``top_slvt_share``             pass    2.2% of 20,883 cells
``top_macro_orientation``      pass    6 macros, none rotated
``channel_width``              pass    4.212 um in both rows
``top_pin_sides``              pass    476 signal pins on their edges
``port_register_skew``         fail    could not run, the flat results hold no
                                       clock arrivals (ideal clocks)
``ir_drop_sum``                fail    could not run, no sign-off report of either
                                       level
=============================  ======  ============================================

7. Bad inputs
=============

Each check was seen to fail on the inputs in the following table. The
cases are in ``tests/cases``, and each make target passes only when the
check fails with the line given.

=======================  ==============================================  =============================================
Target                   Bad input                                       Line seen
=======================  ==============================================  =============================================
``test-flat-timing``     A views folder without netlists, then the       ``FAIL flat-timing: ... final.v is missing``,
                         placed views with ``flat_partial.spef``, which  ``FAIL flat-timing: loaded nets without
                         annotates one net of the slice, then results    parasitics, as u_slice0/...``, ``FAIL
                         from ``flat_budget.py``, with one port 20 ps    flat-timing: 1 slice ports over their
                         over its maximum budget, and from               maximum budgets`` and ``FAIL flat-timing:
                         ``flat_minimum.py``, with one port 12 ps below  1 slice ports below their minimum budgets``
                         its minimum budget at FF and another 0.4 ps
                         below at TT, then the same without the TT rows
                         of ``u_slice2``, then from ``flat_early.py``    and ``FAIL flat-timing: no result for func
                         with an input, an output and a scan output      TT u_slice2 ...`` and ``FAIL flat-timing:
                         below their minimum by outside arrival          3 slice ports below their minimum
                                                                         budgets``
``test-scan-sim``        ``scan_se_tied.v``, a slice whose second chain  ``fmc_slice chain 0: 3 flops, 300 bits
                         has a flop with its scan enable tied low        compared, 0 mismatches`` and ``FAIL
                                                                         scan-sim: fmc_slice chain 1``
``test-xcheck``          The RTL with ``xcheck_stat_hit_unreset.sed``    ``FAIL xcheck: 10 samples with an unknown
                         applied, which takes ``stat_hit`` out of reset  control output``
``test-targets-check``   ``targets/``: slices 11.988 um apart, an        ``FAIL`` on ``channel_width``,
                         ``exp_`` pin on the west edge, a slice port     ``top_pin_sides``, ``port_register_skew``,
                         register 57.5 ps off the joint mean, drops of   ``ir_drop_sum``, ``top_slvt_share`` and, with
                         2.6% and 0.5%; and ``rotated_sram.def``         ``rotated_sram.def``,
                                                                         ``slice_macro_orientation``
``test-spare-report``    DEFs from ``scripts/own/spare_fixture.py``:     ``FAIL spare-report: fmc_slice: no spare
                         both levels without spares, a top whose group   cells``, ``FAIL spare-report: fmc_top: group
                         07 lacks its xor, a slice limit of 10 um, a     07 xor indices none, planned 0 to 0``,
                         slice DEF that does not exist, a slice spare    ``FAIL spare-report: fmc_slice: inverter
                         of the wrong cell and an unplaced top spare.    spares ... um from a cell, at most 10``,
                         The good fixtures of both levels must pass      ``FAIL spare-report: ... none.def is
                                                                         missing`` and the cell and placement lines
``test-xtalk-report``    A slice views folder without parasitics,        ``FAIL xtalk-report: fmc_slice: fmc_slice SS
                         the views with both floors at -1000 ps,         session: FAIL xtalk-timing: ... SS.spef is
                         which must pass, and with the hold floor        missing``, ``PASS xtalk-report``, ``FAIL
                         at +50 ps, then slice logs of the router        xtalk-report: ... crosstalk-only hold ends at
                         cut inside a result line, and with one          FF below +50.0 ps``, ``... has no DONE line``
                         figure replaced by ``n/a``                      and ``... not understood: RESULT SS xt_only``
=======================  ==============================================  =============================================

The rebudget has no bad-input case of its own. It reads the results
through the same reader as the flat report, which fails on a line it does
not understand.

8. Results at release 1.0
=========================

The figures of sections 3 to 7 come from the placed runs that first tried
each check. Every check ran again in ``make signoff`` at commit ``6957e96``
on the routed layouts of both levels (``runs/release_1_0.rst``). Their
result lines are given below.

==========================  ============================================================
Check                       Result at 6957e96
==========================  ============================================================
``flat-timing``             every mode and corner met, flat setup +24.7 ps, hold +6.5 ps,
                            no port over its maximum budget, 52 cases listed below their
                            minimum budget
``scan-sim``                2 slice chains and 10 top chains shifted, no mismatch
``xcheck``                  no unknown control output after reset
``port_register_skew``      19.9 ps from the joint mean, at most 44.45 ps
``ir_drop_sum``             1.441% + 0.439% = 1.880%, at most 3%
``channel_width``           4.428 um, at most 10 um
``top_pin_sides``           476 signal pins, none off its edge
``slvt_share``              slice 12.9%, top 7.9%, at most 32%
==========================  ============================================================

At release 1.0 the flat timing listed the cases below a minimum budget
without failing. The present ``scripts/own/flat_report.py``, run again on
the flat results of the same sign-off, fails them with ``FAIL flat-timing:
52 slice ports below their minimum budgets``. Flat hold is positive in
every case. The cases are summarized in the following table, with the
worst of each port group and corner over both modes and the four
instances, in ps.

==========  ======  =====  =========================  =====  =====  =========
Group       Corner  Cases  Worst port                 Mode   Below  Flat hold
==========  ======  =====  =========================  =====  =====  =========
rst_n       SS      8      ``u_slice3/rst_n``         func   91.58  194.14
rst_n       TT      8      ``u_slice3/rst_n``         shift  69.84  129.34
rst_n       FF      8      ``u_slice3/rst_n``         shift  57.09  91.54
stat_*      SS      10     ``u_slice2/stat_active``   shift  48.43  188.99
stat_*      TT      6      ``u_slice2/stat_active``   func   24.78  114.57
stat_*      FF      6      ``u_slice2/stat_active``   func   15.31  72.79
upd_*       TT      4      ``u_slice3/upd_valid``     shift  4.02   99.67
upd_credit  SS      1      ``u_slice2/upd_credit``    shift  2.44   243.91
evt_credit  FF      1      ``u_slice1/evt_credit``    shift  0.51   47.25
==========  ======  =====  =========================  =====  =====  =========

The shift runs without cell delays, and the scan chains of the top are not
reordered by clock leaf.

9. Listed cells
===============

``flow/dont_use.txt`` lists the cells that no step of either level may
choose, as glob patterns on the master name, each with a kind.
``make cell-list`` (``scripts/own/cell_list.py``) counts the cells that
match each pattern in the final DEF and in the synthesis netlist of each
level and judges the counts by kind, as given in the following table.

=====  ================================  ==================================================
Kind   Cell placed by                    Passes when
=====  ================================  ==================================================
never  no step                           the final DEF holds none
swap   the scan swap only                synthesis holds none, and the final DEF at most one
                                         for each register of synthesis
rtl    the RTL only                      every matching master has the same count in the
                                         final DEF as in synthesis
=====  ================================  ==================================================

Every ``DFF*`` cell of the synthesis netlist is taken as a register that
the scan swap may replace. The ``rtl`` kind is judged per master, so that
a resize within a pattern (``ICGx1`` to ``ICGx2``) fails although the
pattern's total stays the same.

Fill, tap and decap cells are left out of every count. They are known by
their LEF class, ``CORE SPACER``, ``CORE WELLTAP`` or ``ENDCAP``, and
ASAP7 gives its decap cells the class ``CORE SPACER``. The exclusion is
needed because the filler ``FILLERxp5`` matches ``*xp*_ASAP7*``, yet it is
placed by the fill step and not chosen by repair. The LEF files are the
kit's, every file of its LEF folder but the technology LEF. The SRAM
(``fakeram_256x128``, class ``BLOCK``) is counted as logic, and so is a
master that no LEF file holds, which is the slice hard block in the top's
DEF. Both match no pattern.

The inputs are given in the following table.

====================  ==========================================
Variable              Default
====================  ==========================================
``CELL_LIST``         ``flow/dont_use.txt``
``CELL_LEF_DIR``      ``$FLOW_HOME/platforms/asap7/lef``
``CELL_SLICE_DEF``    ``build/fmc_slice/results/final.def``
``CELL_SLICE_SYNTH``  ``build/fmc_slice/synth/fmc_slice.v``
``CELL_TOP_DEF``      ``build/fmc_top/results/final.def``
``CELL_TOP_SYNTH``    ``build/fmc_top/synth/fmc_top.v``
====================  ==========================================

The check fails on a missing file, a list line that is not a pattern and
a kind, a DEF whose ``COMPONENTS`` section is absent, empty or shorter or
longer than declared, a netlist statement that is neither a declaration
nor an instance, a level without logic cells, and a LEF file without a
``MACRO``. It prints one ``FAIL`` line for each pattern broken at a level,
naming the masters and their counts.

``make test-cell-list`` writes a small final DEF and synthesis netlist
into ``build/own/cell_list_test`` and expects the check to pass on them.
The DEF holds two scan flip-flops for two ``DFFHQNx1`` registers, one
clock gate, an inverter, a buffer, the SRAM, a ``fmc_slice`` block and a
``FILLERxp5``, a tap and a decap cell. Each bad input in the following
table differs from it by one item and must fail with the line given.

=========================================  =====================================================
Bad input                                  Line seen
=========================================  =====================================================
One ``HB1xp67_ASAP7_75t_R`` added          ``FAIL cell-list: case: *xp*_ASAP7* (never) placed:
                                           1 HB1xp67_ASAP7_75t_R``
One ``ICGx1_ASAP7_75t_R`` added            ``FAIL cell-list: case: ICG* (rtl) differs from
                                           synthesis: ICGx1_ASAP7_75t_R 1 -> 2``
A third ``SDF*`` cell for two registers    ``FAIL cell-list: case: SDF* (swap) 3 placed for 2
                                           registers``
A DEF that does not exist                  ``FAIL cell-list: case: ... none.def is missing``
A list line ``BUFx24_ASAP7* rarely``       ``FAIL cell-list: ... list.txt line 16 not
                                           understood``
``COMPONENTS 0``                           ``FAIL cell-list: case: ... COMPONENTS section is
                                           empty``
A synthesis netlist without instances      ``FAIL cell-list: case: no logic cells in the
                                           synthesis netlist``
A LEF folder whose one file has no cell    ``FAIL cell-list: ... cells.lef holds no MACRO``
=========================================  =====================================================

The latest results are listed in the following table, from ``make
cell-list`` on the slice's final DEF (sha256 9ef7d3e5b874...) and
synthesis netlist (0d134323585d...) and the top's final DEF
(fab672276fd1...) and synthesis netlist (6a490db53528...). Both levels
fail on ``*xp*_ASAP7*``.

=====================  ============  ============
Item                   Slice         Top
=====================  ============  ============
Components             43,754        157,051
Fill, tap and decap    24,452        132,103
Logic cells, final     19,302        24,948
Cells, synthesis       14,828        12,449
``*x1p*_ASAP7*``       0             0
``*xp*_ASAP7*``        543 (fail)    808 (fail)
``DFFHQx4*``           0             0
``DFFLQx4*``           0             0
``SDF*``               4,957         5,548
Registers, synthesis   4,957         5,548
``ICG*``               18            23
``ICG*``, synthesis    18            23
=====================  ============  ============

Every listed cell of both levels is a synthesis cell of the same instance
name that the layout resized down, as the following table shows. None of
them was added by the layout.

=============  ================  =====  ===
Final master   Synthesis master  Slice  Top
=============  ================  =====  ===
``INVxp33``    ``INVx1``         460    646
``NAND2xp67``  ``NAND2x1``       45     115
``NOR2xp67``   ``NOR2x1``        25     35
``INVxp67``    ``INVx1``         13     12
=============  ================  =====  ===

The resized cells are already in the slice's floorplan timing report
(``INVxp67_ASAP7_75t_SL`` in ``2_floorplan_final.rpt``). The comparison of
instance names was made once by hand and is not part of the check.


10. Spare cells
===============

``flow/spares.txt`` gives the number of spare groups and the distance
limit of each level and the role, cell and count of every spare in a
group. A spare is a top-level instance of its level named
``spare_g<NN>_<role><i>``, so the slice's spares are judged in the slice's
own DEF and not again in each of the four instances of the top.
``make spare-report`` (``scripts/own/spare_report.py``) reads the final
DEF of each level and writes one report per level into
``build/own/spares``.

The report gives the items in the following table.

====================  ==============================================================
Item                  Definition
====================  ==============================================================
Placed cells          Placed instances other than spares, fill, tap and decap
                      (``FILLER*``, ``TAPCELL*``, ``DECAP*``), SRAMs and slices
Spare cells           Count by role and cell against groups times count per group
Group centre          Mean of the centres of the group's placed spares
Distance              For each role but the tie, the largest x plus y distance from
                      the centre of a placed cell to the centre of the nearest
                      spare of that role. Cell sizes are the LEF ``SIZE``
Spare share           Spares over placed cells and spares
Utilization           Area of placed cells, with and without the spares, over the
                      box of the rows less every macro grown by its halo
                      (``MACRO_ROWS_HALO_X`` and ``_Y`` of the level's settings)
====================  ==============================================================

The check fails on a level without spares, a group that lacks a role or
holds a wrong cell or count, an unplaced spare, a distance over the limit,
and a missing or unreadable plan, DEF or LEF. A spare name that names no
group or planned role also fails. The size of the slice in the top is
taken from the slice's DEF, so a missing slice DEF fails both levels.
``SPARE_SLICE_DISTANCE`` and ``SPARE_TOP_DISTANCE`` override the plan's
limit.

``make spare-pictures`` draws the placement of each level into
``doc/fmc_slice_spares.png`` and ``doc/fmc_top_spares.png`` with the
klayout Python module, because matplotlib is not installed. It is not
part of ``make signoff``.

No layout with spares exists yet. On the release 1.4 final DEFs (slice
sha256 a4d25a6a56b9..., top b767c583a947...), which hold none, the check
fails both levels with ``no spare cells`` and reports the figures in the
following table.

=========================  ========  ========
Item                       Slice     Top
=========================  ========  ========
Placed cells               19,187    19,037
Macros                     8         6
Core less macros, um2      5,274.9   37,303.8
Utilization                60.18%    9.02%
=========================  ========  ========

The figures come from ``make spare-report`` with ``SPARE_SLICE_DEF`` and
``SPARE_TOP_DEF`` set to those files. The utilization leaves the tap cells
out and subtracts the halos, so it differs from ``slice_utilization``
(section 6), which subtracts the SRAMs alone.


11. Crosstalk timing of the router
==================================

Sign-off times both levels without crosstalk. ``make xtalk-report``
(``scripts/xtalk.mk``) times each routed level again in the router, on
the sign-off parasitics with its crosstalk terms at their default
factors. These figures are the router's estimate, correlated with
nothing, and not a sign-off. Every report says so.

Two sessions of the router (``tools/xtalk/xtalk_timing.tcl``) run side by
side for each level on four threads each, one for setup at SS and one for
hold at FF. Each session reads the final DEF and the SPEF of its corner
under ``XTALK_VIEWS`` and the level's functional SDC, and for the top the
slice's LEF and timing view. The router cannot read the .odb that
sign-off writes, so the DEF beside it is used. Each session times three
modes.

==================  ===================================================
Mode                Timing
==================  ===================================================
Plain               The router's aim off, tables and derates alone
Crosstalk only      The aim with its crosstalk terms and without its
                    fitted terms
Whole aim           The aim with both
==================  ===================================================

The check fails where a crosstalk-only setup end at SS lies below
``XTALK_SETUP_FLOOR_PS`` or a crosstalk-only hold end at FF lies below
``XTALK_HOLD_FLOOR_PS``, at either level. Both floors are 0 ps. The plain
and whole-aim figures are reported and never judged. A missing file, a
session that fails, times out after 900 s or ends without its last line,
and a result line that cannot be read fail the check as well. The report
(``scripts/own/xtalk_report.py``, written to ``build/own/xtalk/report.txt``)
gives the worst slack and the number of ends below the floor for each
mode, the first 20 crosstalk-only ends below each floor, and for the five
worst crosstalk-only paths of each the path net with the most coupling
capacitance in the SS SPEF, its three largest neighbours and its wire
length per layer in the DEF. The following table lists the inputs.

========================  ===========================================
Variable                  Default
========================  ===========================================
``XTALK_VIEWS``           ``OWN_VIEWS``
``XTALK_SLICE_VIEWS``     ``build/fmc_slice/abstract``
``XTALK_LEVELS``          ``fmc_slice fmc_top``
``XTALK_SETUP_FLOOR_PS``  0
``XTALK_HOLD_FLOOR_PS``   0
``XTALK_OUT``             ``build/own/xtalk``
========================  ===========================================

The release 1.4 layouts were timed with ``make xtalk-report
OWN=/var/cache/cenote-fmc/xtalk-build/own
OWN_VIEWS=/var/cache/cenote-fmc/rel14b-build/signoff
XTALK_SLICE_VIEWS=/var/cache/cenote-fmc/rel14b-build/fmc_slice/abstract``
at commit ``fca83dc``. Each session took about 2 s and the whole check
9 s. The check fails on both levels. The following table gives the
worst slack and the number of ends below 0 ps.

=====================  ================  ================
Figure                 Slice             Top
=====================  ================  ================
SS setup, plain        +2.7 ps, 0        +59.5 ps, 0
SS setup, crosstalk    -81.2 ps, 588     -16.1 ps, 13
SS setup, whole aim    -197.9 ps, 1,157  -81.7 ps, 162
FF hold, plain         +5.0 ps, 0        +12.8 ps, 0
FF hold, crosstalk     -11.7 ps, 40      -21.5 ps, 109
FF hold, whole aim     -43.0 ps, 1,066   -44.0 ps, 284
=====================  ================  ================

The top's figures equal those of the layout without cures in
``runs/release_1_4.rst``, section 4. Its hold misses lie on the export
SRAMs' write data (``u_export.u_queue_low.u_ram/wd_in[91]`` at -21.5 ps)
and its setup misses on ``scan_in_near_q``, ``u_csr.counter`` and
``u_dispatch`` registers.

The slice had not been timed with crosstalk before. All 40 hold misses are
on its outputs ``evt_data`` and ``evt_valid``, the worst
``evt_data[147]`` at -11.7 ps. Of the 200 worst setup misses, 156 end at
``g_pair[*].u_pair.carried_record_q`` and ``carried_key_q``, 26 at
``u_plru.tree_q``, 11 at ``u_update.wb_record_q`` and 4 at ``evt_data``.
A run with ``CLASSES=1`` put 78 of the 588 on ``evt_*`` outputs, one on
another output and none on an SRAM pin. The most coupled nets of the
worst paths run mostly on M5 and M6 (``_07353_``, 59.9 um on M6 with
11.6 of 15.6 fF coupled, 3.4 fF to ``_07355_``, and ``net327`` of
``evt_data[147]``, 32.5 um on M5 with 3.5 of 5.5 fF coupled).

The router's plain slack of the slice differs from sign-off's (+23.24 ps
setup and +10.49 ps hold), and the cause was not looked for. The
neighbours are read from coupling capacitance and are not the router's
own account of each delay. The drivers that the router finds without
parasitics (67 in the slice, 214 in the top) were not checked to be
unloaded.
