============================================
Top from the clock tree to GDS, routed slice
============================================

1. Run
======

The top was taken from synthesis to a merged GDS in a clean worktree of
commit ``012adac`` (``make top-final top-bumps top-grt-report THREADS=4
SLICE_GDS=...``). The slice views (LEF and Liberty at SS, TT and FF) and the
slice GDS were copied from the routed slice of commit ``5c4e0c9`` (181.764
by 97.20 um), the one of the slice's third whole sign-off, and
``SLICE_GDS`` named that copy, so that the slice was not built again. The
flow's stages took 100 s in all on four threads, the clock tree step 31 s
and detailed routing 9 s.

Before the routed views existed, every stage was tried on the rough slice
abstract of ``fmc_top_place_1``, and on a copy of it whose clock pin had the
latency and load of a built tree (scratch, uncommitted). Those trials
settled the clock branch search, the scan pipeline regions and the merge,
and gave no figure that is quoted here. The same flow then ran on earlier
routed slices: at ``54cc0d9`` on the slice of ``d51ed22``, at ``5dfa7f6``
and ``bc5fc64`` on that of ``3decca1``.

2. Clock tree
=============

On the slice of ``d51ed22``, with 321 ps of its own latency at SS, the
first tree put the register mean at 489 ps, and a branch straight from the
clock port still reached the east slices at 270 ps, which placed their
registers 103 ps after the mean. The register tree is now delayed at its
root until every slice can meet it. In this run three root delay cells
moved the mean from 536 to 601 ps at SS. The branch table of the clock
tree step, in ps::

  u_slice3       clock_root_delay4004    4  0   274.6   155.7    +0.3    -4.8
  u_slice2       clknet_0_clk            2  1   275.4   147.2    +1.1   -13.3
  u_slice1       clock_root_delay4004    4  0   275.9   156.8    +1.6    -3.7
  u_slice0       clknet_0_clk            2  1   280.9   151.0    +6.6    -9.4
  u_queue_low    clknet_leaf_12_clk      2  0   604.8   344.8    +3.7    +5.6
  u_queue_high   clock_root_delay4002    7  1   613.6   360.0   +12.5   +20.8

The columns give the buffers and delay cells of the branch, the pin
arrival at SS and FF, and each macro's registers against the register
mean at SS and FF. The register tree itself has 24.5 ps of skew.

3. Results
==========

The following table gives the results of the flow, with estimated
parasitics, against the first placement.

==============================  ===============  ==================
Figure                          fmc_top_place_1  This run
==============================  ===============  ==================
Worst setup slack, SS           -146.3 ps        +4.6 ps (grt),
                                                 +27.0 ps (final)
Failing setup endpoints         8                0
Standard cells, taps left out   15,895           32,307
Cell area                       3,020 um2        4,434 um2
Busiest spine cut               51.5%            61.4%
Router violations               not routed       0
==============================  ===============  ==================

The scan outputs close through the pipeline registers of the RTL, which
the stitch step holds beside the slice pins and at the east edge. Of the
16,412 cells more than at the first placement, 8,693 are hold buffers
(2,666 after the tree, 6,027 at global route), and 7,389 are buffers of the
global-route repair on nets over and into the slices. In the run of
``bc5fc64`` the worst hold end after the tree was a scan input and at
global route an eviction bit into the receive buffers.

The busiest spine cut, over the middle of the east slices, uses 61.4% of
the tracks after the router's 25% reduction, against the 60% that the
floorplan allows for. M4 is the fullest layer there, at 71.2%. Global
route ended with every gcell edge within its real tracks, and detailed
routing left no violation.

4. Not checked
==============

A later slice run changes the top's results. Flat timing across both
levels was not run. Sign-off of this layout is recorded in
``fmc_top_signoff_1.rst``.
