==========================
First complete flat timing
==========================

1. Run
======

The routed top of commit 012adac and the routed slice of commit 5c4e0c9
were timed flat with ``make flat-timing``, on the final netlists and
parasitics that the whole sign-off of each level wrote. Each of the four
slice instances read the slice SPEF at its own instance path. Clocks were
propagated, and the top's functional and shift constraints were used at SS
and FF. The run took 2 minutes.

2. Results
==========

Every mode and corner met. The following table gives the worst slack in ps.

=======  =====  ======  =========  =========  ========
Context  Mode   Corner  Setup WNS  Setup TNS  Hold WNS
=======  =====  ======  =========  =========  ========
flat     func   SS      29.89      0.00       10.46
flat     func   FF      195.82     0.00       1.75
flat     shift  SS      5617.21    0.00       27.87
flat     shift  FF      5790.99    0.00       3.24
slice    func   SS      41.39      0.00       16.17
slice    func   FF      275.28     0.00       9.99
=======  =====  ======  =========  =========  ========

The following table is the before column of the rebudget: each slice port
group with its budget and its worst flat slack in each instance (setup at
SS, hold the worse of SS and FF, functional mode, ps).

==========  ===  ===  ===  =======  =======  =======  =======  ======  ======  ======  ======
Group       Dir  Max  Min  Setup 0  Setup 1  Setup 2  Setup 3  Hold 0  Hold 1  Hold 2  Hold 3
==========  ===  ===  ===  =======  =======  =======  =======  ======  ======  ======  ======
upd_*       in   290  35   195.2    179.4    182.2    176.1    49.1    43.5    56.2    42.8
upd_credit  out  245  0    311.3    333.3    364.5    347.6    133.4   132.8   109.7   111.1
evt_*       out  305  0    80.7     144.9    87.7     288.3    61.2    37.9    64.7    49.2
evt_credit  in   345  35   290.8    527.0    339.6    488.1    200.4   57.6    179.8   72.5
now         in   300  35   413.7    184.3    401.4    185.9    53.6    149.2   60.4    125.4
cfg_*       in   300  35   376.4    159.9    375.8    161.0    64.4    137.2   67.9    142.2
stat_*      out  270  0    378.6    115.0    346.7    275.2    79.6    188.9   100.4   125.5
rst_n       in   300  35   299.3    217.4    311.1    273.2    166.1   191.6   166.4   166.9
scan_*      in   300  35   488.5    181.8    518.8    387.1    59.3    212.9   72.6    110.0
scan_out    out  315  0    387.7    308.6    137.4    343.3    108.5   141.3   207.7   112.9
==========  ===  ===  ===  =======  =======  =======  =======  ======  ======  ======  ======

3. Diagnosis
============

The flat slack is positive on every port of every instance, because each
slice port is registered at the slice edge and the path inside the slice
is short. The budgets themselves, however, do not bound what the top
spends outside the slice. ``make rebudget`` on this run gives the worst
outside delay over the four instances as 547.5 ps for ``upd_*`` (into
``u_slice2``), 571.1 ps for ``evt_*`` (from ``u_slice2``) and 540.5 ps for
``now``, against budgets of 290, 305 and 300 ps. The floorplan budgets rested on
assumed positions and a wire delay per 100 um, and the measured outside
delays are larger. Their parts (wire, repeaters and clock offset) were not
split out in this run. The worst hold, 1.75 ps flat at FF
against 9.99 ps inside the slice alone, is lost at the slice ports.

4. Next
=======

The single rebudget sets each port group to the worst case over the four
instances that ``make rebudget`` printed, and the slice is closed again
with that one constraint set. It has not been applied yet. The clock
arrival table of the run puts the slice port registers 2.6 to 23.7 ps
before the top registers that face them at SS.
