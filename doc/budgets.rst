==============================
Cenote-FMC slice port budgets
==============================

1. Basis
========

Every slice port is registered inside the slice and at the top, so a port
path at the top is a register, a repeated wire to the slice pin, and nothing
else. One constraint set serves all four instances, so each budget is taken
for the instance that lies farthest from its partner at the top. An input
budget is the top's launch clock-to-output plus the wire to the farthest
slice pin. An output budget is the wire from the farthest slice pin plus the
top's setup time. Both count from the mean clock arrival at the slice
registers (``at_mean_arrival clk``), and both carry the 5% late derate.

The cell and wire figures are those of ``scripts/wire_delay.tcl`` (run with
``sta`` from the repository root). It times a DFFHQNx2 driving a chain of
BUFx6f repeaters over M4 segments into a DFFHQNx1, with the platform's M4
values of 0.0203 kohm and 0.189 fF per um, and is listed in the following
table.

=============================================  =======  =======
Figure                                         SS       FF
=============================================  =======  =======
DFFHQNx2 clock to output, RVT                  74.9 ps  38.0 ps
Repeated M4 wire, BUFx6f every 100 um          74.4 ps  45.0 ps
the same, every 50 um                          86.5 ps  47.2 ps
DFFHQNx1 setup at the end of a 100 um segment  35.5 ps  13.2 ps
=============================================  =======  =======

The wire delay used below is 0.744 ps per um at SS.

2. Top floorplan
================

The budgets rest on the top outline of the plan and on the slice outline of
the floorplan document. The positions used are listed in the following
table. Distances are Manhattan, from the top register to the farthest pin of
the group on the farthest instance.

===================================  ========================================
Item                                 Position
===================================  ========================================
Top outline                          470 x 235 um, spine 45 um high
Slices 0 and 1 (north row)           x = 0 and 189.82 um, 179.82 um wide
Slices 2 and 3 (south row)           the same x, flipped about the x axis
Dispatch, configuration, statistics  west end of the spine, x = 20 um
Export receive registers             west side of the east column, x = 420 um
Slice pin to spine centre            22.5 um
===================================  ========================================

3. Budgets
==========

The budgets in the following table are those of
``constraints/fmc_slice_func.sdc`` and ``constraints/fmc_slice_shift.sdc``,
in ps. The sum is the top register time and the wire, times 1.05, and the
budget is the sum rounded up to 5 ps. The minimum input delay is the FF
clock-to-output less 5% with no wire, and the minimum output delay is 0, so
that hold at the slice ports needs no wire delay at the top.

=============================  ===  ========  ======  =====  ========  =====  ===  ===
Ports                          Dir  Farthest  Route   Wire   Register  Sum    Max  Min
=============================  ===  ========  ======  =====  ========  =====  ===  ===
``upd_*`` inputs               in   slice 1   264 um  196.6  74.9      285.1  290  35
``upd_credit``                 out  slice 1   264 um  196.6  35.5      243.7  245  0
``rst_n``, ``now``, ``cfg_*``  in   slice 1   280 um  208.6  74.9      297.7  300  35
``stat_*``                     out  slice 1   293 um  218.0  35.5      266.2  270  0
``evt_valid``, ``evt_data``    out  slice 0   338 um  251.6  35.5      301.5  305  0
``evt_credit``                 in   slice 0   338 um  251.6  74.9      342.8  345  35
``scan_en``, ``scan_in``       in   slice 1   300 um  223.5  none      234.7  300  35
``scan_out``                   out  slice 0   401 um  298.2  none      313.1  315  0
=============================  ===  ========  ======  =====  ========  =====  ===  ===

The scan chains of each slice pass a register of the top placed beside the
slice pins on the way in (``scan_in_near_q``) and on the way out
(``scan_out_near_q``), and a second output register at the east edge
(``scan_out_east_q``). The wire between the slice pin and those registers is
short, so the scan budgets above, derived before the registers were added
for a path straight to the top's ports, bound more than the paths need and
are kept. ``scan_en`` runs unregistered from the west edge and shares the
configuration budget.

The floorplan budgets above were replaced once, from the first complete
flat timing, as sections 4 and 5 describe.

4. Measured outside delay
=========================

The first complete flat timing (``runs/flat_timing_1.rst``: top of
``012adac``, slice of ``5c4e0c9``) measured the delay that the top spends
outside each slice. For a port with budget B it is B plus the port's slack
in the slice timed alone, less its slack in the instance timed flat. On the
worst instance it came to 547.5 ps on ``upd_*`` (``u_slice2``), 571.1 ps on
``evt_*`` (``u_slice2``) and 545.5 ps on ``now``, about twice the 290 to 305
ps of section 3.

``make flat-timing`` also splits the worst path through one port of each
group into its parts (``scripts/own/flat_timing.tcl``, functional mode at
SS). The following table gives the split on the worst instance of each
group, in ps. Clock is the launching top register's clock against the
slice's mean register arrival (inputs), or that mean against the capturing
top register or clock gate (outputs).

==========================  ==========  =====  ========  ========  ==========  ====  =======
Port                        Instance    Clock  Register  Cells     Cell delay  Wire  Outside
==========================  ==========  =====  ========  ========  ==========  ====  =======
``upd_key[67]``             u_slice2    16.1   89.5      8         355.2       43.0  503.7
``evt_valid``               u_slice2    220.7  70.1      7         289.2       29.1  609.1
``evt_data[84]``            u_slice0    77.5   35.3      6         294.8       23.6  431.3
``evt_credit``              u_slice0    -5.4   92.8      7         297.7       24.9  410.0
``now[19]``                 u_slice1    9.1    108.1     9         367.8       20.3  505.3
``cfg_active_timeout[10]``  u_slice1    15.6   103.8     8         302.1       21.9  443.5
``stat_hit``                u_slice1    62.6   30.5      9         348.6       24.7  466.4
``rst_n``                   u_slice1    15.9   131.6     8         316.3       21.6  485.4
==========================  ==========  =====  ========  ========  ==========  ====  =======

The wire itself costs 2 to 43 ps, and the clock offset of a port register is
under 25 ps, except where a slice output ends at a clock gate of the export
column. A gate's enable is checked at the gate's clock pin, which sits high
in the tree (221 ps before the mean), and that alone adds 220 ps to
``evt_valid``. The rest is cells: five to ten per path, mostly BUFx2 to
BUFx4 repeaters of 35 to 55 ps each, chained from one slice to the next.
The derivation of section 3 assumed BUFx6f repeaters every 100 um at 0.744
ps per um. The top's buses were not repeated that way. Against the slice's
timing view every slice port had 250 ps or more of slack, so repair sized
them for slew and area alone. The top's layout now holds the buses from the
west end of the spine to 489 ps and the slice outputs to 600 ps in its own
layout constraints (``flow/top/flow.sdc``), which brings them nearer the
repeated-wire figure. The budgets stay as revised below.

5. Revised budgets
==================

Each budget was set once to the worst case over the four instances and both
modes of that run, rounded outward to 5 ps: the latest outside delay at SS
for the maximum, and the earliest at each corner for the minimum. The
outside paths scale with the corner (the earliest ``evt_*`` path was
-117.1 ps at SS and -64.4 ps at FF), and one corner-free minimum taken from
SS left no window for the slice's eviction outputs at FF, where their hold
needs 148 ps of data delay and their setup allows 262 ps at SS. The
minimum is therefore given for SS, TT and FF, and the SDC picks it by the
timing corner (``SIGNOFF_CORNER``; the layout flow takes FF). The following
table gives the budgets before and after, in ps, as printed by
``make rebudget``.

==============================  ===  ==========  =========  =========  =====================
Ports                           Dir  Max before  Min        Max after  Min after (SS/TT/FF)
                                                 before
==============================  ===  ==========  =========  =========  =====================
``upd_*`` inputs                in   290         35         550        90 / 70 / 45
``upd_credit``                  out  245         0          330        90 / 50 / 25
``evt_valid``, ``evt_data``     out  305         0          575        -120 / -85 / -65
``evt_credit``                  in   345         35         395        90 / 65 / 50
``now``                         in   300         35         550        80 / 65 / 60
``cfg_*``                       in   300         35         550        115 / 85 / 70
``stat_*``                      out  270         0          525        65 / 25 / 5
``rst_n``                       in   300         35         510        305 / 220 / 170
``scan_en``, ``scan_in``        in   300         35         530        110 / 85 / 65
``scan_out``                    out  315         0          525        85 / 40 / 15
==============================  ===  ==========  =========  =========  =====================

The same values stand in ``constraints/fmc_slice_func.sdc`` and
``constraints/fmc_slice_shift.sdc``, with no instance-specific value, but
for the maximum of ``scan_en`` in the shift mode. The functional mode holds
``scan_en`` at 0, and sign-off times it in the shift mode at the 10 ns
period. There the top's port has the input delay of 4.0 ns that the limits
give every port in shift, and the top's enable tree adds 858 to 1,344 ps
on the way to the slice pins (flat timing of release 1.6 at SS, 5,344 ps
at ``u_slice0``). The shift maximum of ``scan_en`` is therefore 5,600 ps,
which leaves the slice 4,375 ps of the period. Its minimum is that of the
table.
``make flat-timing`` now also fails where any port of any instance leaves
its budget, so that a later top layout is held to them.

6. Flat slack before and after
==============================

The following table gives, for each port group, the budgets before and
after the revision and the worst flat slack of each instance in ps. Setup
is at SS and hold the worse of SS and FF, in the functional mode. Before is
the first complete flat timing (``runs/flat_timing_1.rst``), after is the
flat timing of the sign-off of commit ``6957e96``
(``runs/release_1_0.rst``), on the revised budgets and the top's layout of
section 4.

==========  ===  =========  ================  =============================  =============================  =============================  =============================
Group       Dir  Max        Min               Setup before (0 / 1 / 2 / 3)   Setup after (0 / 1 / 2 / 3)    Hold before (0 / 1 / 2 / 3)    Hold after (0 / 1 / 2 / 3)
                 old / new  old / new
==========  ===  =========  ================  =============================  =============================  =============================  =============================
upd_*       in   290 / 550  35 / 90-70-45     195.2 / 179.4 / 182.2 / 176.1  456.3 / 458.7 / 456.2 / 454.0  49.1 / 43.5 / 56.2 / 42.8      47.8 / 36.3 / 47.0 / 35.6
upd_credit  out  245 / 330  0 / 90-50-25      311.3 / 333.3 / 364.5 / 347.6  425.7 / 381.9 / 459.6 / 391.6  133.4 / 132.8 / 109.7 / 111.1  138.1 / 128.1 / 105.7 / 123.8
evt_*       out  305 / 575  0 / -120-85-65    80.7 / 144.9 / 87.7 / 288.3    300.2 / 319.6 / 307.4 / 342.9  61.2 / 37.9 / 64.7 / 49.2      88.7 / 71.9 / 95.3 / 69.3
evt_credit  in   345 / 395  35 / 90-65-50     290.8 / 527.0 / 339.6 / 488.1  449.2 / 570.4 / 470.5 / 598.0  200.4 / 57.6 / 179.8 / 72.5    112.9 / 47.2 / 110.1 / 49.7
now         in   300 / 550  35 / 80-65-60     413.7 / 184.3 / 401.4 / 185.9  473.5 / 459.8 / 472.2 / 455.8  53.6 / 149.2 / 60.4 / 125.4    77.1 / 91.6 / 77.1 / 93.0
cfg_*       in   300 / 550  35 / 115-85-70    376.4 / 159.9 / 375.8 / 161.0  491.7 / 468.0 / 506.4 / 463.9  64.4 / 137.2 / 67.9 / 142.2    70.1 / 84.3 / 68.9 / 85.9
stat_*      out  270 / 525  0 / 65-25-5       378.6 / 115.0 / 346.7 / 275.2  403.1 / 405.8 / 408.7 / 414.2  79.6 / 188.9 / 100.4 / 125.5   79.0 / 117.9 / 72.8 / 98.5
rst_n       in   300 / 510  35 / 305-220-170  299.3 / 217.4 / 311.1 / 273.2  448.6 / 467.6 / 448.7 / 485.9  166.1 / 191.6 / 166.4 / 166.9  135.3 / 98.3 / 135.0 / 91.5
scan_*      in   300 / 530  35 / 110-85-65    488.5 / 181.8 / 518.8 / 387.1  589.4 / 492.9 / 608.3 / 536.1  59.3 / 212.9 / 72.6 / 110.0    56.4 / 98.4 / 43.8 / 75.0
scan_out    out  315 / 525  0 / 85-40-15      387.7 / 308.6 / 137.4 / 343.3  306.3 / 287.1 / 236.4 / 292.0  108.5 / 141.3 / 207.7 / 112.9  168.6 / 133.5 / 174.0 / 167.7
==========  ===  =========  ================  =============================  =============================  =============================  =============================

The minimum after the revision is given at SS, TT and FF. Every flat slack
is positive before and after. The setup slack through each slice port
rose, because the top's buses now run through stronger repeaters (section
4) and the slices' clock arrives with the top's. No port of any instance
exceeds its maximum budget after the revision. Some ports of the faster
top arrive earlier than their minimum budget, which was taken from the
slower top of the first flat run. ``make flat-timing`` lists them (for
``rst_n`` by up to 92 ps at SS, with flat hold there of 91.5 ps or more),
and their flat hold is judged directly.

The following table gives the same figures after release 1.1, from the
flat timing of its sign-off (``runs/release_1_1.rst``), with the top laid
out against the budgets from its side (section 7). Every port of every
instance keeps within its minimum budget, judged on its outside arrival.
``rst_n`` of ``u_slice1`` and ``u_slice3`` leaves its maximum budget by up
to 45.9 ps, and ``upd_credit`` of the same instances by up to 16.5 ps,
with flat setup slack of 220.9 ps and 325.7 ps or more there.

==========  ===  ===============================  ==============================
Group       Dir  Setup after 1.1 (0 / 1 / 2 / 3)  Hold after 1.1 (0 / 1 / 2 / 3)
==========  ===  ===============================  ==============================
upd_*       in   438.8 / 437.1 / 439.0 / 436.5    68.3 / 60.5 / 69.6 / 63.9
upd_credit  out  353.6 / 328.1 / 392.4 / 325.7    148.3 / 183.2 / 140.8 / 181.8
evt_*       out  319.5 / 331.8 / 318.6 / 366.8    77.6 / 67.4 / 86.8 / 66.1
evt_credit  in   443.3 / 467.7 / 432.3 / 466.9    121.5 / 86.6 / 143.5 / 85.5
now         in   495.3 / 467.2 / 467.6 / 458.3    83.2 / 87.5 / 83.3 / 92.9
cfg_*       in   477.4 / 448.1 / 478.1 / 459.1    88.2 / 91.9 / 83.7 / 93.5
stat_*      out  357.1 / 354.9 / 352.4 / 369.3    130.4 / 124.7 / 133.9 / 107.2
rst_n       in   302.5 / 250.3 / 293.1 / 220.9    193.4 / 192.8 / 197.7 / 206.4
scan_*      in   569.2 / 463.9 / 546.5 / 513.6    75.5 / 113.3 / 76.5 / 88.4
scan_out    out  356.0 / 285.4 / 189.5 / 251.9    140.3 / 176.2 / 178.5 / 140.4
==========  ===  ===============================  ==============================

The following table gives the same figures after release 1.2, from the
flat timing of its sign-off (``runs/release_1_2.rst``), with both budgets
of every port held from the top's side (section 7). Every port of every
instance keeps within both of its budgets. The port nearest its maximum is
``upd_credit`` of ``u_slice0``, with 51.9 ps in hand over the slice
alone, and ``rst_n`` keeps 65.7 ps or more.

==========  ===  ===============================  ==============================
Group       Dir  Setup after 1.2 (0 / 1 / 2 / 3)  Hold after 1.2 (0 / 1 / 2 / 3)
==========  ===  ===============================  ==============================
upd_*       in   257.1 / 307.4 / 257.9 / 294.5    72.5 / 67.7 / 78.0 / 69.4
upd_credit  out  431.5 / 478.2 / 450.6 / 462.6    122.2 / 116.2 / 110.2 / 114.1
evt_*       out  148.8 / 283.9 / 132.4 / 311.4    101.7 / 60.9 / 114.8 / 55.9
evt_credit  in   477.5 / 469.9 / 495.8 / 461.5    119.3 / 93.6 / 107.6 / 104.0
now         in   446.6 / 373.5 / 415.6 / 359.6    75.8 / 118.2 / 84.4 / 132.9
cfg_*       in   394.9 / 371.6 / 374.4 / 351.4    85.1 / 103.3 / 86.0 / 114.6
stat_*      out  361.5 / 232.9 / 357.2 / 275.4    122.1 / 136.7 / 118.3 / 138.6
rst_n       in   326.6 / 325.0 / 341.4 / 345.7    205.6 / 184.1 / 196.6 / 175.3
scan_*      in   514.3 / 412.8 / 555.8 / 453.3    86.5 / 141.8 / 82.3 / 111.1
scan_out    out  375.2 / 330.1 / 371.8 / 337.3    133.2 / 166.6 / 143.2 / 152.2
==========  ===  ===============================  ==============================

7. The top's side of the budgets
================================

The slice constraint set stays as revised once, with no value for one
instance. The top is held to the same budgets from its side. Its layout
reads the slice through copies of the slice's timing views
(``flow/top/budget_views.py``, built by ``make`` beside the views), which
carry both ends of every port's window as checks and arcs of their own,
beside the slice's own arcs.

The following table gives the added timing of each port, in ps from the
slice's ``clk`` pin. R is the clock arrival of the slice register that the
sign-off helper takes as reference at the view's corner, measured when
the views are written (``fmc_slice_CORNER.latency``), and R(SS) the same
at SS. The reference is derated as the slice's own tree is in flat
timing (0.95 early, 1.05 late), and an output arc is divided by the top's
own derate of it, so that the top's checks hold the budget exactly. The
top's uncertainties (8 ps hold, 25 ps setup) are taken off, since its
checks add them again.

==========  =====================  ===========================================
Port        Budget                 Added timing in the view
==========  =====================  ===========================================
Input       Minimum, each corner   Hold check 0.95 R + min - 8
Input       Maximum                Setup check 889 - 25 - 1.05 R(SS) - max
Output      Minimum, each corner   Clock to output (0.95 R - min + 8) / 0.95
Output      Maximum                Clock to output
                                   (889 - 25 + 0.95 R(SS) - max) / 1.05
==========  =====================  ===========================================

The timer takes the later of the view's own clock to output and the added
one for setup, and the earlier for hold, so the top is laid out for any
slice that keeps its budgets. The top repairs setup and hold at SS, TT
and FF, because the budgets of TT are not bounded by those of SS and FF
(``upd_*`` at 90, 70 and 45 ps). Hold repair on the routed top may not
take any setup check below zero (``flow/top/eco.tcl``), so it cannot buy a
minimum with a maximum. The timer of sign-off reads the slice's own views,
so these copies serve the layout alone. ``make test-budget-views`` builds
a view with one port's maximum cut by 100 ps and expects the routed top's
slack through that port to fall by 100 ps, below zero.

The layout constraints of release 1.1 bounded the slice buses from the
slice's clock pin instead (489 ps to the inputs, 600 ps through the
outputs, 680 ps on ``rst_n``). Those bounds included the slice's own
clock to output, so that a change inside the slice moved the top's
margins, and hold repair could pad ``upd_credit`` past its maximum with
nothing to stop it. Release 1.2 removes them.

``rst_n`` of each slice comes from its own copy of the second reset stage,
placed beside its pin (:doc:`floorplan_top`, section 9), and the routed
ECO pads each path with SLVT buffers into the window of 305 to 510 ps at
SS.

``make flat-timing`` judges every port of every instance against both
budgets (:doc:`own_checks`, section 3.1). A minimum is judged on the
outside arrival itself, against the early clock of the reference register
in each instance. A functional port is judged in ``func`` mode and a scan
port in ``shift`` mode.
