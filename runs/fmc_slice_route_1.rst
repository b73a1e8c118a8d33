=====================================
Slice clock tree and hold repair
=====================================

1. Runs
=======

The placed slice was taken through the clock tree, global and detailed
routing with ``make slice-final`` in clean worktrees of the named commits
(six threads). The first run, at commit 9d3cf4f, built a BUFx12 tree with
a 25 ps skew bound, the SRAM clock pins taken off before the tree and hung
on the nearest register leaf after it, then read the constraints again
against the tree and repaired setup and hold with a hold margin of 15 ps.
It routed without a violation, but its area at global route had grown far
beyond the floorplan's allowance.

2. Hold buffers
===============

The repair after the tree and the repair at global route inserted 4,616
hold buffers, 372 um2 in all. Following each buffer to the pin it feeds
showed where they went.

=============================  =======
Pin fed by the hold buffers    Buffers
=============================  =======
Scan input ``SI`` of a flop    3,379
Data input ``D`` of a flop     388
SRAM ``wd_in``                 374
Other gates and buffers        475
=============================  =======

The chains had been stitched by location after global placement, before
any tree existed, so neighbours in a chain often hung on different leaves.
A shift path is a flop's output straight into the next scan input, with
32 ps of clock to output and 8.4 ps of hold at FF. With 8 ps of hold
uncertainty and the 15 ps margin it meets only where the two clocks arrive
within a picosecond, so almost every such path was padded.

Two changes followed, one run each. The hold margin was lowered to 10 ps
(commit 7e7bf83), which still covers the 4 to 6 ps that flat timing loses
inside a block. After the tree the chains are reordered so that they visit
one clock leaf after another, keeping their flops and their ends
(``flow/slice/scan_reorder.tcl``, commit 42f2e89). The table gives the
figures at global route.

==============================  ========  ==========  =============
Figure                          9d3cf4f   7e7bf83     42f2e89
==============================  ========  ==========  =============
Hold buffers                    4,616     3,380       1,719
Hold buffers on ``SI``          3,379                 259
Movable cell area               3,410     3,306       3,180
Setup slack at global route     +15.3 ps              +28.0 ps
==============================  ========  ==========  =============

The run of 42f2e89 routed with no violation and was the first to be timed
by sign-off (``--only slack,electrical``): setup +44.1 ps at SS and hold
+10.1 ps at FF, both modes, so the flow's hold margin reaches sign-off
nearly whole.

3. Utilization
==============

The routed slice of 42f2e89 held 3,278 um2 of standard cells with taps,
58.0% of the free area of the first outline (``make slice-route-check``).
The outline was derived again from that area, and again after each of the
following runs, as the floorplan document gives. Between runs of one RTL
the routed area moved by about 30 um2, and the RTL of 71ef7b8 placed 60 ps
worse than before and routed 70 um2 larger.

=========  ===========  =========  ===========  ===================
Commit     Core width   Area       Utilization  RTL
=========  ===========  =========  ===========  ===================
42f2e89    177.66 um    3,278 um2  58.0%        as of 42f2e89
d51ed22    179.82 um    3,260 um2  55.7%        as of d51ed22
3c35805    179.82 um    3,246 um2  55.4%        as of 3c35805
de7d6ad    179.28 um    3,215 um2  55.4%        as of de7d6ad
1186cc1    178.632 um   3,219 um2  56.1%        as of 1186cc1
ae8679b    178.632 um   3,287 um2  57.3%        71ef7b8
3decca1    179.982 um   3,270 um2  55.7%        71ef7b8
=========  ===========  =========  ===========  ===================

4. Not checked here
===================

The runs of this record were not given a whole sign-off; those of d51ed22
and 3decca1 were, and have their own records. The project check's
``routing_layers`` item could not run in any of them, because the
installed OpenROAD has no ``odb::getWireShapes``. The signal layers are
held to M6 by sign-off's routing check instead.
