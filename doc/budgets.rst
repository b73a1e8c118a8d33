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

After the first complete flat run each budget is set once to the worst case
over the four instances.
