======================================================
Release 1.1: hold buffers at their causes, the budgets
======================================================

1. Run
======

``make signoff`` ran once from a clean clone of commit ``6337895``, with
the locked folder beside the checkout (limits and testbench), on six
threads. It built the slice, signed it off, built the top on that slice
GDS, signed it off, and then ran flat timing of the four instances at SS,
TT and FF in both modes, the project checks and their bad inputs, the
tests in the simulator, ``make handoff`` with its bad inputs and ``make
hold-classes``. It took 62 min 14 s and ended with exit status 2. The
verdict lines were::

  SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  FAIL flat-timing: 8 slice ports over their maximum budgets; table in build/own/flat/ports.txt
  PASS scan-sim: fmc_top, 10 chains
  PASS top_slvt_share: 8.7% SLVT of 155327 cells (RVT 135974, LVT 5789, SLVT 13564), at most 32%
  PASS port_register_skew: farthest port register 27.2 ps from the joint mean (u_slice0 at SS), at most 44.45 ps
  PASS ir_drop_sum: top 1.440% + slice 0.439% = 1.879%, at most 3%

The lock item passed 3 of 3 at both levels (limits and testbench), and
the record item 18 of 18 at the top. Every other project check passed,
every bad input of the project checks and of the hand-off failed as
expected, and ``make handoff`` with its tests ended with status 0. The
status 2 comes from flat timing (section 4) and from ``make
hold-classes``, which stopped at a top buffer with no hold path in
``func`` mode (section 7). The top and slice GDS of the run equal those of
the trial build of the same commit byte for byte, and the slice GDS that
of release 1.0.

2. Figures
==========

The following table compares the run with release 1.0 (commit
``6957e96``, ``runs/release_1_0.rst``). Hold buffers are the instances
named ``hold*`` in the final netlists of sign-off, and placed cells are
the cells of those netlists, macros left out.

====================================  ==================  ==================
Figure                                6957e96             6337895
====================================  ==================  ==================
Slice setup, hold (SS, FF)            +23.8, +10.1 ps     +23.8, +10.1 ps
Top setup, hold                       +19.2, +6.5 ps      +18.4, +11.5 ps
Flat setup, hold (worst mode/corner)  +24.7, +6.5 ps      +28.5, +10.1 ps
Ports below a minimum budget (flat)   52 (hold slacks)    0 (arrival)
Ports over a maximum budget (flat)    0                   8
Hold buffers, slice and top           1,620, 6,033        1,620, 1,775
Placed cells, slice and top           19,294, 27,426      19,294, 23,523
Top cell area                         4,088 um2           3,767 um2
Top clock latency at SS (sign-off)    452 ps              397 ps
Top port register skew (SS, TT, FF)   9.9, 5.3, 7.1 ps    9.0, 12.4, 14.7 ps
Top SLVT share (project check)        7.9%                8.7%
Static IR drop, slice and top         0.44%, 1.44%        0.44%, 1.44%
Power at TT, workload, top and slice  15.9, 32.1-32.4 mW  15.7, 32.1-32.4 mW
Whole run (make signoff)              45 min 33 s         62 min 14 s
====================================  ==================  ==================

``make power-report`` ran on the same layouts after the run, with the
workload window of release 1.0, and gave 144.7 mW for the whole design at
TT (``doc/power.rst``, section 10).

The whole design places 100,699 (23,523 + 4 x 19,294) cells, against 104,602 at release 1.0,
and holds 8,255 (1,775 + 4 x 1,620) hold buffers, against 12,513.

3. Hold buffers by class
========================

``make hold-classes`` classified the hold buffers of both levels on the
sign-off views of the run, as ``runs/hold_classes_1.rst`` did for release
1.0. The following table gives the count of each class at both releases.

========================  ===========  ===========  ================================
Class (top)               1.0          1.1          Note at 1.1
========================  ===========  ===========  ================================
Scan hops                 3,122        284          180 needed at FF
SRAM ``rd_out``           916          0
Slice ``evt_*``           1,177        446          needed by the budget views only
Slice ``scan_out``        37           28           needed by the budget views only
Slice other outputs       13           89           needed by the budget views only
To slice inputs           none         225          needed by the budget views only
``desc_*`` inputs         405          433          417 needed at FF
``exp_ready`` input       107          52           30 needed at FF
Other inputs              25           26           all needed at FF
To SRAM inputs            none         66           11 needed at FF
Register to register      231          123          spare
No path in func mode      none         3
All                       6,033        1,775
========================  ===========  ===========  ================================

A buffer is needed where the worst hold path through it would lack more
than the 10 ps margin without it (``runs/hold_classes_1.rst``, section 1),
judged against the slice's own views, which sign-off reads. The buffers
marked as needed by the budget views only hold the slice ports to their
minimum budgets, which the slice's own views do not state. The three
buffers with no hold path in ``func`` mode were inserted under the layout's
constraints, in which ``scan_en`` is left free. The slice's classes are
those of release 1.0, since the slice layout is the same (section 3.2).

3.1 Top
-------

Scan hops. The top's chains were stitched by place before the tree and
not reordered, so 1,810 and 2,039 of their hops joined flops on different
clock leaves, and 3,121 hold buffers sat on them. Chains 8 and 9 are now
reordered by leaf after the tree (``flow/top/scan_reorder.tcl``), keeping
their flip-flops (2,760 each), ends and lengths, and they change leaf 141
and 158 times. Each chain starts behind a buffer of its own at
``scan_in``, because the port nets are held after the tree and hold repair
could not reach the first hop otherwise (sign-off once failed there by
41 ps).

SRAM read data. The export SRAMs were clocked by long branches aimed at
the register mean of the tree's placement estimate. Routed, their clock
pins came 155 and 102 ps before the register mean at SS, while their
clock to output of 196 ps is the same at every corner, so the read data
to the skid registers needed 916 buffers, bound at SS. Each SRAM now gets
one tree buffer beside its pin, fed from the net one level above its
nearest register leaf (``TOP_SRAM_CLOCK_LIFT``), and follows the routed
tree. The following table gives the setup slack of the SRAM paths at SS
in ps, before and after.

=================================  ==========  ==========  ==========  ==========
SRAM                               Read 1.0    Read 1.1    Write 1.0   Write 1.1
=================================  ==========  ==========  ==========  ==========
``u_export.u_queue_high.u_ram``    465.3       406.9       137.2       288.4
``u_export.u_queue_low.u_ram``     493.5       393.9       154.7       186.3
=================================  ==========  ==========  ==========  ==========

Read is the worst path from the SRAM, write the worst path into it. The
routed SRAM pins of release 1.1 arrive 37 and 40 ps after the register
mean at SS.

Eviction receive registers. All 1,177 buffers behind the slices'
``evt_*`` outputs were spare in the sign-off views of release 1.0 (105 ps
of hold slack at FF with them), as were 229 of the 231 register to
register buffers. They were inserted by hold repair on the global routes,
whose clock and wire estimates differed from the routed top by tens of
ps. Hold is now repaired once, on the routed top with extracted
parasitics at SS, TT and FF (``flow/top/eco.tcl``, margin 9 ps, make
target ``top-eco``), and the global route stage repairs setup only
(``HOLD_SLACK_MARGIN = -1000``).

Descriptor inputs. ``desc_*`` have a minimum input delay of 0 ps against
the register mean, as the chip's port budget states, and their capture
registers are clocked 38 ps after the launch reference at FF, so their
hold buffers stay (433 at release 1.1).

3.2 Slice
---------

The slice's classes are those of release 1.0, because its layout is
unchanged (section 5). Of its 1,620 buffers, 849 are needed by the
``evt_*`` minimum budget, which asks the outputs to hold 65 ps past the
reference at FF, and 204 by the 50 ps hold of the SRAM inputs. The other
567 include 496 that are needed at neither corner.

4. Budget contract
==================

The top's layout reads copies of the slice's timing views that carry each
minimum budget as a hold check at SS, TT and FF (``doc/budgets.rst``,
section 7), and repairs hold at the three corners. ``rst_n`` has a maximum
bound of its own. ``make flat-timing`` now fails on a port below its
minimum budget, as on a maximum, and judges the minimum on the outside
arrival against the early clock of the slice's reference register in each
instance. ``make test-flat-timing`` sees both kinds fail on bad inputs.
The comparison of hold slacks that release 1.0 used counted the slice's
own common clock credit and paths that ``scan_en`` switches off in the
slice alone. On the release 1.0 views it listed 52 cases.

The flat timing of the run gave the following, on all four instances at
SS, TT and FF in both modes: setup at least +28.5 ps, hold at least
+10.1 ps, no port below its minimum budget, and eight cases over a
maximum budget, ``rst_n`` of ``u_slice1`` and ``u_slice3`` by up to
45.9 ps and ``upd_credit`` of the same instances by up to 16.5 ps. Flat
setup slack through those ports is 220.9 ps or more, but the slices'
setup alone no longer bounds them, and the check fails
(``doc/budgets.rst``, section 6). The window of ``rst_n`` at SS lies
between 305 and 510 ps, and hold repair on the routed top pads the path
for the minimum at FF and TT, which the late corner then stretches past
the maximum. A bound of 620 ps from the slice pin in place of 680 ps
brought top setup down to +8.1 ps, and leaving the bound out took
``rst_n`` 90 ps past its maximum, so 680 ps stands. Sixty port cases have
no timed path and are not judged, such as ``evt_data[243]`` of each
instance and ``scan_en`` in shift mode.

5. Attempts that were not kept
==============================

The following table lists the slice variants that were laid out and
judged, in order. Each changed the slice's hold buffers and was undone
for the reason given.

======================================  ============  =================================================
Variant                                 Slice hold    Result
======================================  ============  =================================================
SRAM clock buffers two levels above     1,690         More buffers on ``evt_*`` and register paths
their leaf
The same, hold repair from the global   1,410         Static drop 0.537% VDD and 0.511% VSS at the
routes only                                           lifted SRAM clock buffers, over the 0.5% limit
HB delay cells freed for repair         1,822         Repair stacked HB1xp67 cells, more instances
Hold margin 5 ps on the global routes   1,419         No gain over 10 ps
Hold repaired on the routed slice only  1,099         Slice hold +5.5 ps, the top on it setup +7.2 ps
                                                      and hold +4.3 ps
======================================  ============  =================================================

At the top, a setup margin of 10 ps on the global routes gave 3,475 hold
buffers, and without the bound on the slices' eviction buses 3,541, both
with hold repaired on the global routes. A bound of 620 ps on ``rst_n``
left hold repair short of its minimum budget.

6. Hand-off
===========

``make handoff`` wrote the views of both levels and self-contained SDC
files of each level, mode and corner, with the reference register that
sign-off resolved on these layouts written out, and read each back on the
hand-off netlist and SPEF with the port slack of sign-off
(``doc/handoff.rst``). No copy of the sign-off command's helper is handed
off. ``make test-handoff`` saw a wrong reference pin and an SDC that still
sources the helper fail.

7. Open and unchecked
=====================

- Flat timing fails on eight cases over a maximum budget: ``rst_n`` of
  ``u_slice1`` and ``u_slice3`` by up to 45.9 ps and ``upd_credit`` of the
  same instances by up to 16.5 ps (section 4). Flat setup and hold pass.
- Slice hold buffers stay at 1,620 against a goal of 1,300. Of them, 849
  are needed by the ``evt_*`` minimum budget and 204 by the SRAM inputs'
  50 ps hold, together 1,053, and 496 are needed at neither corner, left
  by hold repair on estimated parasitics. The variants of section 5 that
  removed them failed the slice's drop limit or cost the top its margins,
  so the slice layout of release 1.0 stands.
- Top scan-hop hold buffers are 284 against a goal of 250. The reordered
  chains still change leaf 299 times, once per leaf, and 180 of the 284
  are needed at FF.
- ``make hold-classes`` of the release run stopped at the first top buffer
  with no hold path in ``func`` mode. The script now lists such buffers
  (commit after the release commit), and the classes of section 3 come
  from it, run on the same layouts (the top and slice GDS of the run equal
  those it read byte for byte).
- The slice's routed ECO session does not read the flow's list of unused
  cells, so its repair may take HB1xp67 delay cells (as at release 1.0).
  The top's ECO reads the list.
- Mutant survivors, the visit that needs three eviction entries, the
  sampled DRC windows and the power and drop estimates stand as at
  release 1.0 (``runs/release_1_0.rst``, section 5).
