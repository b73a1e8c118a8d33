=============================
Cenote-FMC power and IR drop
=============================

1. Design
=========

From release 1.4 the design draws 82.7 mW at TT on the sustained workload
of the top testbench, 57% of it in its 34 SRAMs, and its summed static
drop is 1.22% on VDD with every SRAM counted at no less than 2 mW. Each
SRAM is clocked only on an access (:doc:`spec`, section 2.1); sections 4
to 6 give the figures of release 1.0, whose SRAM clocks ran free, and
section 12 those of release 1.4. The workload is the ``workload`` test of
``tb/fmc_top_tb.sv``, which warms the cache up with 2,048 live flows and
then sends a descriptor of one of them on every cycle. Its rate window of
20,000 cycles is the window of every figure here.

Section 8 gives the figures of the released layouts (commit ``6957e96``).
Every other figure that names no other run comes from ``make power-report`` in
the run of ``runs/power_1.rst``. It was made on the routed top of commit
``733de73`` and the routed slice of commit ``f137cb8``, as their whole
sign-off runs left them (final netlist, database and extracted
parasitics). The SRAM views are characterized at the typical corner
only, so every power and drop figure that includes the SRAMs is an
estimate.

2. Conditions
=============

Power is computed at the typical corner, which is the sign-off corner for
power and drop. Leakage is also given at the slow corner. The following
table gives the conditions.

=======================  =================================================
Condition                Value
=======================  =================================================
Typical corner (TT)      0.70 V, 25 C, NLDM cell views, all three flavours
Slow corner (SS)         0.63 V, 100 C, leakage only
SRAM view                typical only, also in the SS figures
Parasitics               extracted TT SPEF of each level
Constraints              ``constraints/fmc_top_func.sdc`` and
                         ``constraints/fmc_slice_func.sdc``, clock
                         propagated
Activity window          20,000 cycles, 2,351.8 ns to 20,151.8 ns
Workload rate            1,000 descriptors per 1,000 cycles
=======================  =================================================

3. Activity
===========

The workload runs in the simulator on the routed netlist of the top, with
the routed slice netlist under each of ``u_slice0`` to ``u_slice3``. The
cells run on the kit's models without delays. The SRAMs, clock gates and
scan flops run on the models of ``scripts/power/power_models.sv``. The
flops start from a random state, as on a chip after power-up, because an
unknown start hid the toggles behind rarely loaded registers. The SRAM
array also starts from random words and holds its output between reads.
The bench passes on the netlists with the same rate as on the RTL.

The value changes of the window are dumped and counted per net
(``scripts/power/vcd_activity.cpp``). Each net gives its toggle density and
duty to every pin on it. The top's own nets set the activity of the top
netlist, and the nets under each slice instance set the activity of the
slice netlist for that instance, so each of the four slices is computed
with its own traffic. Every pin of both levels is annotated (94,193 at the
top and 77,872 in each slice), and no net stays unknown in the window.

The simulator rounds the half period of 444.5 ps to 445 ps, so the run
clocks at 890 ps. Densities are therefore 0.11% below the 889 ps clock.
Glitches are not counted, because the cells have no delays.

4. Power
========

4.1 Levels
----------

The power of each run at TT is given in the following table, in mW. The top
row counts the top's own cells and its two export SRAMs. Clock is the
clock tree group of the power report (tree buffers, clock gates and their
nets). The clock pins of the flops count under their sequential group.

============  ========  =========  =======  =======  =====  ======  =====
Run           Internal  Switching  Leakage  Total    Clock  SRAMs   Share
============  ========  =========  =======  =======  =====  ======  =====
``fmc_top``   11.675    3.473      0.294    15.443   2.146  6.339   10.7%
``u_slice0``  28.624    2.676      1.047    32.346   1.608  25.339  22.4%
``u_slice1``  28.501    2.530      1.047    32.077   1.581  25.335  22.3%
``u_slice2``  28.559    2.600      1.047    32.206   1.593  25.336  22.4%
``u_slice3``  28.473    2.498      1.047    32.018   1.575  25.334  22.2%
Whole         125.832   13.777     4.480    144.089  8.503  107.68  100%
============  ========  =========  =======  =======  =====  ======  =====

The SRAMs take 74.7% of the whole and the clock tree 5.9%. The four slices
together take 89.3%. They differ by 1% because the hash spreads the live
flows unevenly, with 8,011 to 8,463 set reads per slice in the window.

4.2 Leakage at SS
-----------------

The leakage at SS is given in the following table, in mW. The SRAM part
keeps its typical figure of 0.129 mW per macro.

============  =========  =========  =====  =========
Run           Cells, TT  Cells, SS  SRAMs  Total, SS
============  =========  =========  =====  =========
``fmc_top``   0.036      0.260      0.258  0.518
Each slice    0.015      0.119      1.031  1.150
Whole         0.098      0.736      4.383  5.118
============  =========  =========  =====  =========

4.3 Comparison with sign-off
----------------------------

The whole sign-off of the top gives 152.0 mW, because it counts each slice
with the 34.2 mW of the slice's own run (``runs/fmc_slice_signoff_4.rst``).
That run drives a slice at 496 updates per 1,000 cycles, where the top
workload gives each slice about a quarter of its 1,000 descriptors. The
slice power falls by only 2 mW for half the rate, because the SRAM clock
energy is paid on every cycle.

5. SRAM power
=============

The SRAM Liberty charges 1.345 pJ on each rising and each falling edge of
``clk``, whatever ``ce_in`` and ``we_in`` are, and 0.013 pJ on each
transition of an input pin. Its leakage is 128.9 uW. The macro clock is not
gated, so the clock energy alone is 3.02 mW per macro at the run's clock
(3.03 mW at 1.125 GHz), and access rates move only the pin energy.

The access rates of the window are given in the following table, as
accesses per cycle.

===================  =============  ===========  =============
SRAM                 Reads          Writes       Power, mW
===================  =============  ===========  =============
Slice key bank       0.401 - 0.423  0            3.1665 - 3.1671
Slice record bank    0.401 - 0.423  0.016-0.114  3.1666 - 3.1678
Export queue         0              0            3.1694
===================  =============  ===========  =============

The statement of work assumes 2 mW per SRAM at full rate. The following
table sets the two estimates side by side.

===========================================  ==========  ===========
Estimate                                     Per SRAM    34 SRAMs
===========================================  ==========  ===========
Liberty at the run's rates (STA, section 4)  3.167 mW    107.68 mW
Liberty at one access a cycle, each input    4.159 mW    141.41 mW
pin toggling at half the cycles
Statement of work at full rate               2.000 mW    68.00 mW
===========================================  ==========  ===========

The Liberty figure is the larger at the run's rates and at full rate, so
the drop analysis takes it, as the power reports give it, and adds
nothing for the statement. Both are estimates, because the SRAM model is
typical only and has no access energy of its own.

6. Static IR drop
=================

Each level is solved on its own grid with the power of section 4, and the
drops of the two levels add. The drop reports of the whole sign-off runs
are not reused, because they count each slice at the power of its own
run. The top is fed at the 432 points of each
supply under the bump pads, which ``signoff/fmc_top.toml`` lists and
``flow/top/bump_sources.tcl`` wrote (:doc:`floorplan_top`, section 7). Each
point is a square as wide as the M9 strap it lies on (1.5 um), and the M9
pins of the top are solved as plain straps. Each slice is fed over its own
M6 pins as an ideal source. At the top each slice instance draws the total
of its own run. Sheet resistances are the platform's per-um figures times
the layer width (M1 1.268, M6 0.380 ohm per square), and M8 and M9 take the
M7 figure of 0.401 ohm per square, since the platform gives none.

The worst static drop of each level and rail is given in the following
table, against the split of :doc:`spec`, section 14.

===========  ====  ========  =======  =====  ====================
Level        Rail  Drop, mV  Drop, %  Limit  Worst place
===========  ====  ========  =======  =====  ====================
``fmc_top``  VDD   9.41      1.34%    2.5%   ``u_slice1`` pins
``fmc_top``  VSS   8.40      1.20%    2.5%   ``u_slice2`` pins
Slice        VDD   2.84      0.41%    0.5%   SRAM clock buffers
Slice        VSS   2.62      0.37%    0.5%   SRAM clock buffers
Sum          VDD             1.75%    3.0%
Sum          VSS             1.57%    3.0%
===========  ====  ========  =======  =====  ====================

The slice row is the worst instance (``u_slice0``). The other three read
0.40% on VDD and 0.37% on VSS. The whole sign-off runs, at the higher slice
power of section 4.3, read 1.44% and 1.27% at the top and 0.40% and 0.37%
in the slice.

7. Limits of the analysis
=========================

The following are not covered by these figures:

* Glitch power, since the activity comes from a run without cell delays.
* Dynamic drop and current density.
* Corners other than TT for power and drop, and the SRAMs at any corner
  but typical.
* The slew at top nets driven by a slice output, which the top run takes
  as ideal because the slice view is not loaded there. Such nets carry
  the slice outputs alone.

8. Rerunning
============

``make power-report`` takes the final netlists, databases and parasitics
of ``build/signoff/fmc_top`` and ``build/signoff/fmc_slice``. The make
variables ``POWER_TOP`` and ``POWER_SLICE`` point it at other sign-off
outputs, and ``POWER_TOP_COMMIT`` and ``POWER_SLICE_COMMIT`` name their
commits in the summary. Its results go to ``build/power``, and it fails
when a drop exceeds its limit or a pin has no activity.
``make test-power-report`` sees both failures on bad inputs.

9. Figures of release 1.0
=========================

``make power-report`` ran again on the layouts of the sign-off of commit
``6957e96`` (``runs/release_1_0.rst``), with the same workload window. The
power at TT is given in the following table, in mW.

============  ========  =========  =======  =======  =====  ======  =======  =====
Run           Internal  Switching  Leakage  Total    Clock  SRAMs   SS leak  Share
============  ========  =========  =======  =======  =====  ======  =======  =====
``fmc_top``   12.104    3.466      0.343    15.912   2.411  6.339   0.808    11.0%
``u_slice0``  28.737    2.602      1.086    32.425   1.738  25.339  1.403    22.4%
``u_slice1``  28.613    2.459      1.086    32.158   1.710  25.335  1.403    22.2%
``u_slice2``  28.671    2.528      1.086    32.286   1.722  25.336  1.403    22.3%
``u_slice3``  28.584    2.427      1.086    32.098   1.703  25.334  1.403    22.2%
Whole         126.709   13.482     4.688    144.879  9.284  107.68  6.420    100%
============  ========  =========  =======  =======  =====  ======  =======  =====

The SLVT clock trees of the release add 0.8 mW of clock power and 0.2 mW of
leakage at TT to the figures of section 4. The static drop at that power is
given in the following table.

===========  ====  ========  =======  =====
Level        Rail  Drop, mV  Drop, %  Limit
===========  ====  ========  =======  =====
``fmc_top``  VDD   9.44      1.35%    2.5%
``fmc_top``  VSS   8.42      1.20%    2.5%
Slice        VDD   3.10      0.44%    0.5%
Slice        VSS   3.03      0.43%    0.5%
Sum          VDD             1.79%    3.0%
Sum          VSS             1.63%    3.0%
===========  ====  ========  =======  =====

The slice rows are the worst instance (``u_slice0``). The SRAM figures are
those of section 5 and remain estimates.

10. Figures of release 1.1
==========================

``make power-report`` ran on the layouts of release 1.1
(``runs/release_1_1.rst``), with the same workload window. The slice
layout is that of release 1.0, and the power of the slices is unchanged.
The top's own power at TT is given in the following table, in mW, beside
release 1.0.

============  ========  =========  =======  =======  =====  =====  =======
Run           Internal  Switching  Leakage  Total    Clock  SRAMs  SS leak
============  ========  =========  =======  =======  =====  =====  =======
1.0           12.104    3.466      0.343    15.912   2.411  6.339  0.808
1.1           11.931    3.428      0.345    15.705   2.217  6.339  0.814
============  ========  =========  =======  =======  =====  =====  =======

The whole design takes 144.672 mW (144.879 mW at release 1.0). The static
drop is that of section 9 to 0.01 mV, 1.35% on VDD and 1.20% on VSS at
the top, with sums of 1.79% and 1.63%.


11. Figures of release 1.2
==========================

``make power-report`` ran on the layouts of release 1.2
(``runs/release_1_2.rst``), with the same workload window. The following
table gives the power at TT of the top and of each slice instance, in mW,
with the top of release 1.1 beside them.

============  ========  =========  =======  =======  =====  ======  =======
Run           Internal  Switching  Leakage  Total    Clock  SRAMs   SS leak
============  ========  =========  =======  =======  =====  ======  =======
1.1, top      11.931    3.428      0.345    15.705   2.217  6.339   0.814
1.2, top      11.784    3.366      0.303    15.453   2.130  6.339   0.578
1.2, slice0   28.796    2.630      1.086    32.512   1.853  25.339  1.408
1.2, slice1   28.675    2.486      1.086    32.246   1.823  25.335  1.409
1.2, slice2   28.732    2.556      1.086    32.373   1.836  25.336  1.409
1.2, slice3   28.646    2.454      1.086    32.186   1.816  25.334  1.409
============  ========  =========  =======  =======  =====  ======  =======

The whole design takes 144.769 mW (144.672 mW at release 1.1). The top's
leakage fell with its SLVT share. The static drop is 1.35% on VDD and
1.21% on VSS at the top and 0.40% and 0.46% in each slice, with sums of
1.75% and 1.67%.

12. Figures of release 1.4
==========================

``make power-report`` ran on the layouts of release 1.4
(``runs/release_1_4.rst``) and, for the before column, on a layout of the
same RTL without SRAM clock gates, whose slices equal those of release
1.3. The window is that of every release. The following table gives the
power at TT of each run, in mW, with s0 to s3 the slice instances.

============  ========  =========  =======  =======  =====  ======  =======
Run           Internal  Switching  Leakage  Total    Clock  SRAMs   SS leak
============  ========  =========  =======  =======  =====  ======  =======
Before, top   11.752    3.391      0.305    15.448   2.173  6.339   0.593
Before, s0    28.796    2.630      1.086    32.512   1.853  25.339  1.408
Before, s1    28.675    2.486      1.086    32.246   1.823  25.335  1.409
Before, s2    28.732    2.556      1.086    32.373   1.836  25.336  1.409
Before, s3    28.646    2.454      1.086    32.186   1.816  25.334  1.409
1.4, top      5.237     3.118      0.288    8.643    2.199  0.287   0.479
1.4, s0       15.467    2.536      1.088    19.091   1.633  12.187  1.417
1.4, s1       14.809    2.391      1.088    18.288   1.601  11.646  1.418
1.4, s2       15.080    2.462      1.088    18.630   1.615  11.861  1.418
1.4, s3       14.649    2.359      1.088    18.097   1.594  11.514  1.418
============  ========  =========  =======  =======  =====  ======  =======

The whole design takes 82.749 mW against 144.764 mW before and 144.846 mW
at release 1.3. Its SRAMs take 47.50 mW against 107.68 mW. A macro is
charged 1.345 pJ on each edge of its clock, and now sees an edge only on
one of the window's 0.386 reads or 0.029 writes per cycle, 1.256 mW of
clock energy on the mean against 3.022 mW with a free-running clock. The
export queue, which the window never reaches, draws its leakage alone.
The saving is the clock energy of the SRAM model. A compiled SRAM that
gates its clock inside on its enable would save less, so the figure is an
estimate.

The drop analysis counts each SRAM at the larger of its window power and
the statement's 2 mW, which adds 20.50 mW. The static drop is then 0.95%
on VDD and 0.85% on VSS at the top and 0.27% and 0.24% in each slice, with
sums of 1.22% and 1.09%. A single bank can draw more than 2 mW for a
while (a key bank in the sweep after reset, or the record bank of one flow
at line rate, at up to 3.16 mW). The drop of release 1.3, which counted
every SRAM at 3.17 mW, was 1.75% and 1.67%, and it bounds that case.