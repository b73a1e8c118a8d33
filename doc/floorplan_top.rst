==========================
Cenote-FMC top floorplan
==========================

1. Design
=========

The top ``fmc_top`` places the four slices ``u_slice0`` to ``u_slice3`` in two
rows around a horizontal spine. Slices 0 and 1 form the north row as drawn
(R0), and slices 2 and 3 the south row flipped about the x axis (MX), so that
every slice pin edge faces the spine. The spine carries the descriptor
broadcast east from the ingress, hash and dispatch logic at its west end,
brings the four eviction buses east to the export logic, and holds the
configuration and statistics logic. The two export queue SRAMs stand as a
facing pair in a column along the east edge, with the queue logic between
them and the output registers below them.

The outline is computed by ``flow/top/outline.tcl`` from the slice view, so
a new slice abstract moves the whole floorplan. Sections 2 to 8 give the
figures of the first placement, on a rough slice abstract of 179.82 by
97.20 um. Sections 9 to 11 give those of the routed top on the routed slice
views of 182.142 by 97.20 um, which change the channel and the spine's east
end but not the outline.

.. image:: fmc_top_place.png
   :width: 100%

The picture shows the placement density of the run of section 8. It is drawn
by ``flow/top/place_image.tcl`` from the placed DEF.

2. Outline
==========

The outline is a 2:1 rectangle. Its height is set by the two slice rows and
the spine, and its width is twice the height. The following table gives the
derivation, in um.

==============  ==============  =================================================
Quantity        Value           Derivation
==============  ==============  =================================================
Slice view      179.82 x 97.20  slice abstract
Row height      0.27            ASAP7 site
Edge margin, x  1.296           0.9 rounded up to the 0.432 slice grid
Edge margin, y  1.08            0.9 rounded up to rows
Spine height    44.01           section 4
Die height      240.57          2 x 1.08 + 2 x 97.20 + 44.01
Die width       481.14          2 x die height
Slice channel   4.212           4.0 rounded up so the east slices stay on grid
Export column   53.46           2 x 16.72 + 20.0 between the SRAMs
Spine east end  61.236          width left between the east slices and the column
==============  ==============  =================================================

The slice is narrower than the first estimate (200 um), so the 2:1 outline
leaves 61 um between the east slices and the export column. That space
widens the east end of the spine, where the eviction buses end in the
receive buffers. The export column itself keeps its planned width.

3. Placement grid
=================

Every slice origin lies on a 0.432 um grid in x, the least common multiple
of the 0.054 um site and the 0.048 um M5 pitch, so the slice pins on M5 land
on the top's tracks in both orientations. Every origin lies on the row grid
in y. Each SRAM origin lies on a 2.16 um grid in y, which puts its M4 pins on
the top's M4 tracks. ``flow/top/macro_place.tcl`` checks every macro signal
pin against the tracks of its layer after placement and stops the flow on a
miss. The following table lists the placed macros.

===============================  ===========  ================  =========
Instance                         Orientation  Origin, um        Pins face
===============================  ===========  ================  =========
``u_slice0``                     R0           1.296, 142.290    south
``u_slice1``                     R0           185.328, 142.290  south
``u_slice2``                     MX           1.296, 1.080      north
``u_slice3``                     MX           185.328, 1.080    north
``u_export.u_queue_high.u_ram``  MY           426.384, 144.720  east
``u_export.u_queue_low.u_ram``   R0           463.104, 144.720  west
===============================  ===========  ================  =========

Rows are cut 2 um around every macro. Row pieces shorter than 14 um, as in
the slice channel and beside the SRAMs, get no tap, so they are removed and
left to routing.

4. Spine
========

The spine height is set by its horizontal tracks. Only M2, M4 and M6 run
east to west there, because the slices take M1 to M6 and the top routes
nothing above M7. The spine must carry the following nets at its busiest
cut.

==================================  =====
Group                               Nets
==================================  =====
Eviction buses, 4 x 258             1,032
Tick count and timeouts, to slices  73
Statistics pulses, 4 x 7            28
Total                               1,133
==================================  =====

The following table gives the tracks per um of spine height. One of the seven
M2 tracks of each row lies on a supply rail. The router reduces every layer
by 25%.

=====  ==========  =========  ===============
Layer  Pitch, um   Tracks/um  After reduction
=====  ==========  =========  ===============
M2     6 per 0.27  22.2       16.7
M4     0.048       20.8       15.6
M6     0.064       15.6       11.7
Total  58.7        44.0
=====  ==========  =========  ===============

At 60% of the reduced tracks the spine carries 26.4 nets per um, so 1,133
nets need 42.9 um. The spine is 44.01 um (163 rows).

Global routing of the placed top confirms the figure. The following table
gives the nets that cross each vertical cut through the spine, against the
tracks of the band after the 25% reduction (run of section 8).

======================================  ======  =====  =====
Cut                                     Usable  Nets   Use
======================================  ======  =====  =====
x = 91.2, middle of west slices         2,059   521    25.3%
x = 275.2, middle of east slices 2,059  1,061   51.5%
x = 425.4, west of the column           2,059   115    5.6%
======================================  ======  =====  =====

The busiest cut lies over the east slices, where the eviction buses of the
west slices run beside the broadcast to the east slices. M4 is the fullest
layer there, at 66%. West of the export column few nets remain, because the
receive buffers sit at the east end of the spine.

5. Ports
========

The slices reach from the edge margins to the spine, and the top routes
only M7 over them, so the west pins stay within the spine band. The queue
SRAMs stand against the east edge above the spine, so the east pins take
the edge from the south margin to the top of the spine. The following table
lists the bands.

=========================================  ====  ===============
Ports                                      Edge  Band, y in um
=========================================  ====  ===============
``clk rst_n desc_* tick scan_en scan_in``  west  99.28 to 141.29
``exp_* scan_out``                         east  2.08 to 141.29
=========================================  ====  ===============

Pins are placed on M4 by the pin placer within these bands.

6. Power grid
=============

The top grid is fed at the chip bumps on M9 and reaches the slices through
their M6 supply straps. The following table lists the layers.

=====  ===========  ==========  ==========================
Layer  Width, um    Pitch, um   Use
=====  ===========  ==========  ==========================
M1/M2  0.018        0.54        Rails in the top's rows
M5/M6  0.12, 0.288  2.16, 4.32  Over the queue SRAMs only
M7     0.544        5.4         Straps over the whole die
M8     1.5          5.0         Mesh, horizontal
M9     1.5          5.0         Mesh, vertical, bump layer
=====  ===========  ==========  ==========================

VDD and VSS straps alternate at half the pitch. The M7 straps and the mesh
are twice as dense as first drawn (10.8 and 10.0 um, 1.6 um on M8 and M9),
because each slice draws about 34 mW through them, and the static drop
under a slice was then 2.74% (sign-off run 1 of ``runs/fmc_top_signoff_1.rst``).
On M8 and M9 the spacing of 1.0 um is the least that the technology allows
between straps of 1 um and wider. The vias from M6 to M7 and
from M7 to M8 use a cut pitch of 0.078 um, and those from M8 to M9 one of
0.114 um, because the default via arrays break the cut spacing of V6, V7
and V8.

7. Bumps
========

The bumps stand on a square grid of 40 um, centred on the core, with VDD and
VSS in a checkerboard, so each supply has a bump within 40 um of every
point of the die. Each pad is 20 um wide and lies over two straps of its own
net on M9 (four straps since the mesh went to a 5 um pitch). Sign-off feeds
each bump at three points along each of those straps (at the pad centre and
6.7 um either side), not at one point.
``flow/top/bump_sources.tcl`` writes these points for the sign-off
configuration. The following table summarizes the array.

=============================  ======
Quantity                       Value
=============================  ======
Pitch                          40 um
Pad                            20 um
Array                          12 x 6
Bumps per supply               36
Feed points per supply         432
Static drop budget at the top  2.5%
=============================  ======

The routed top uses exactly this array. Its static drop is given in
section 11.

8. Placed results
=================

The figures below come from one run of the flow to detailed placement in
``build/fmc_top``, on a rough slice abstract written from the placed slice
(no clock tree, so the slice arcs leave out its insertion delay). Timing is
at the slow corner with placement parasitics. The following table gives
them.

==============================  ====================
Figure                          Value
==============================  ====================
Synthesized cells               12,378 (5,520 flops)
Placed cells, taps left out     15,895, 3,020 um2
SLVT share                      2.8%
Utilization (core less macros)  7.7%
Global placement overflow       0.099
WNS at global placement         -148.8 ps
TNS at global placement         -720.9 ps
WNS after detailed placement    -146.3 ps
Worst hold                      +10.7 ps
==============================  ====================

Every failing endpoint is one of two kinds. The slice scan outputs
(``scan_out[0]`` to ``scan_out[6]``) miss by up to 146 ps, because the
slice's own clock-to-output on ``scan_out`` (about 280 ps into the load of
the spine wire) and the wire from the west slices to the east edge do not
fit in the 419 ps that the 445 ps port budget leaves. The register path into
``u_ingress.desc_ready`` misses by 38 ps through the dispatch queue pointer
and the credit logic. Every other path meets. The worst path into a slice
(``u_slice1/scan_in[0]``) has 94 ps to spare, the worst eviction path into
the receive buffers 108 ps, and the worst path into a queue SRAM 336 ps.

9. Scan pipeline
================

Each slice chain passes three registers of the top: one beside the slice's
``scan_in`` pin, one beside its ``scan_out`` pin, and one at the east edge
before the top's ``scan_out`` port, because neither the spine nor the die
can be crossed within a cycle. ``flow/top/scan_stitch.tcl`` finds them by
name after global placement and holds them in regions that do not overlap.
Their SI is tied to their D, so that they shift what they capture and stay
out of the top's own chains 8 and 9. The following table lists the regions.

================  =====================================  ==========================
Region            Registers                              Place
================  =====================================  ==========================
``scan_slice0``   ``scan_*_near_q[1:0]``                 5 um into the spine from
                                                         the scan pins of slice 0
``scan_slice1``   ``scan_*_near_q[3:2]``                 the same for slice 1
``scan_slice2``   ``scan_*_near_q[5:4]``                 the same for slice 2
``scan_slice3``   ``scan_*_near_q[7:6]``                 the same for slice 3
``scan_east``     ``scan_out_east_q[7:0]``               5 um inside the east edge,
                                                         at each port's height
================  =====================================  ==========================

Each region spans its registers' spots with 6 um to spare.

The same script places the four reset copies ``rst_slice0`` to
``rst_slice3`` (specification, section 2) 5 um into the spine from the
``rst_n`` pin of their slice, before the chains are ordered, so that the
four reset paths are equally short. They hold no region and stay on the
top's chains. The routed ECO pads each path from its copy with SLVT
buffers until the port meets its minimum budget at SS, TT and FF with its
maximum at SS in hand (``flow/top/eco.tcl``), because the RVT buffers of
hold repair are about 2.6 times slower at SS than at FF with the derates,
which the window of 305 to 510 ps at SS cannot take. The remaining 5,524
scan flip-flops of the top form chains 8 and 9 of 2,762 each.

10. Clock tree
==============

The clock enters at the west edge. Both levels build their trees of one
cell, BUFx12 in SLVT, so that a slice's own tree and the top's branch to it
scale alike from SS to FF. The tree builder builds the register tree alone,
with a skew bound of 25 ps, because it would put the slices and SRAMs on a
macro tree of their own, clocked well apart from the registers.
``flow/top/cts_macros.tcl`` takes the six macro clock pins off the clock net
before the tree is built, and ``flow/top/cts_balance.tcl`` joins them again
after it, each through a branch of its own.

A slice's registers see its clock pin plus its own latency, taken midway
between the earliest and latest sinks that its timing view gives
(``min_clock_tree_path`` and ``max_clock_tree_path``) for a 20 ps edge. Each
branch is a chain of the tree's buffer no more than 80 um apart, from the
tree net that brings the slice's registers nearest their target at the
worse of SS and FF. A branch that is early gets further stages of the same
buffer, never weaker delay cells, because a BUFx2 delay cell scales
differently from the tree and left two slices 13 ps early at FF while they
were on time at SS. The target is the register mean plus 20 ps at SS and
14 ps at FF (``TOP_SLICE_CLOCK_SHIFT``). The routed register tree reaches
its registers that much later against the branches than the placement
estimate gives, because its wires run on M2 to M7 and not on M5 alone, and
without the shift the flat design's mean clock arrival, which the slices'
registers dominate, fell 9 to 28 ps before the top's port registers and
hold at ``desc_data`` missed by 6.2 ps at FF in flat timing. The east
slices lie far from the clock port, so the register tree is first delayed
at its root by the same buffer until every slice can meet the mean.

The SRAMs have no latency of their own. Each gets one tree buffer beside
its clock pin, driven from the net one level above the nearest register
leaf (``TOP_SRAM_CLOCK_LIFT``), so that it follows the routed tree. Long
branches from a tree net aimed at the register mean, as for the slices,
routed 100 to 160 ps early at SS, and the read data, whose clock to output
of 196 ps does not grow at SS, then needed 916 hold buffers on the way to
the skid registers (``runs/hold_classes_1.rst``). The routed SRAM pins of
release 1.1 arrive 37 and 40 ps after the register mean at SS, and the
50 ps hold of their inputs is repaired with the rest.

The top's own scan chains 8 and 9 are reordered by clock leaf once the
tree stands (``flow/top/scan_reorder.tcl``), as the slice's chains are.
Each keeps its flip-flops, its ends and its length, visits one leaf after
another along the stitch's serpentine, and starts behind a buffer of its
own at ``scan_in``, since the port nets are held after the tree.

The constraints are then read again against the built tree, so that the
port budgets count from the mean register arrival, and setup is repaired.
Hold is repaired once, on the routed top with extracted parasitics at SS,
TT and FF (``flow/top/eco.tcl``, margin 9 ps), because hold repair on the
global routes padded about 1,200 paths behind the slices' eviction outputs
that routed with 100 ps or more to spare. The layout reads the slice
through copies of its timing views that carry both budgets of every slice
port, the minimum as a hold check or an early arc at each corner and the
maximum as a setup check or a late arc (``flow/top/budget_views.py``), so
that setup and hold repair keep every port within its window
(:doc:`budgets`, section 7). The top's input ports are held from 10 ps
earlier than their budget, because flat timing counts them from a mean
that takes in the slices' registers. The figures of the routed run are in
section 11 and in the release records (``runs/release_1_2.rst``).

11. Routed results
==================

The figures below come from the sign-off of release 1.2 (commit
``f73ef39``, ``runs/release_1_2.rst``), beside those of release 1.0
(commit ``6957e96``, ``runs/release_1_0.rst``) and of the first routed run
(``runs/fmc_top_route_1.rst``, commit ``012adac`` on the slice of
``5c4e0c9``). The slice is 181.764 um wide, so the channel between the
slices of a row is 4.428 um and the spine's east end 57.132 um. The
following table gives them.

==============================  ===================  ===================  ===================
Figure                          012adac              6957e96              f73ef39
==============================  ===================  ===================  ===================
Standard cells, taps left out   32,307, 4,434 um2    27,426, 4,088 um2    24,350, 3,803 um2
Hold buffers                    8,693 (as counted    6,033 (instances     1,299 (instances
                                in that record)      named hold*)         named hold*)
Setup slack, SS                 +18.3 ps             +19.2 ps             +54.2 ps
Hold slack, SS and FF           +10.5 ps, +5.5 ps    +22.7 ps, +6.5 ps    +30.6 ps, +11.5 ps
Mean register clock arrival     610 ps at SS         452 ps at SS         408 ps at SS
Largest port register offset    20.6 ps              19.9 ps              24.2 ps
Busiest spine cut               61.4%                58.7%                60.0%
Router and deck markers         0                    0                    0
Static drop, VDD                1.44%                1.44%                1.44%
Power                           152.2 mW             152.9 mW             152.4 mW
==============================  ===================  ===================  ===================

In the first routed run the busiest spine cut, over the east slices, lay
above the 60% of section 4 and routed clean. In the layout of release 1.0
(``make top-grt-report``) that cut took 58.7% of its usable tracks, and in
that of release 1.2 60.0% (M2 58.7%, M4 71.8%, M6 46.5%), at the plan's
figure. Neither the plan's figure nor the floorplan is changed. Power and
drop are estimates, because each slice counts with the power of its own
run and the export SRAMs with their Liberty alone.

.. image:: fmc_top_route.png
   :width: 100%

The picture shows the routed signal and clock wires without the supply
mesh, drawn by ``flow/top/place_image.tcl`` from the final DEF. The grey
boxes are the scan pipeline regions.

