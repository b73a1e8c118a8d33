======================
Slice first placement
======================

1. Run
======

The slice was synthesized at commit 6640e2d and taken through the layout
flow to detailed placement with ``make slice-place`` on a clean checkout of
that commit. The floorplan is the one derived in the slice floorplan
document (179.82 by 97.2 um). The run took 36 s.

2. Results
==========

The figures below come from the flow's placement reports of that run.

===========================  ==============================
Figure                       Value
===========================  ==============================
Synthesized cells            14,794 (SLVT 2.5%)
Placed cells with taps       20,418 (SLVT 7.4%)
Standard-cell area           3,049 um2
Utilization, core less SRAM  54.0%
WNS, global placement        -42.4 ps
WNS, detailed placement      -21.9 ps (TNS -37.7 ps)
Placement overflow           0.0997
===========================  ==============================

3. Worst path
=============

After detailed placement the worst path has 22 stages, from
``g_pair[0].u_pair.carried_record_q[2]`` to ``u_evict.count_q[2]``, through
the packet-count overflow test, the eviction push and the occupancy update.
The eviction count waits on the update stage's overflow decision in the same
cycle. The fix moves the overflow test into the read stage in the RTL.

4. Not checked
==============

The clock tree, routing and hold were not run. A scratch global route before
the clock tree gave 48.4% of the M6 tracks over the way 1 record bank and
60.2% over the way 2 key bank, against the plan's estimate of about half.
About 237 nets over each are the write data to all four ways, which the plan
did not count.
