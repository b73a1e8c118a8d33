================================
Cenote-FMC slice floorplan
================================

1. Outline
==========

The slice ``fmc_slice`` is drawn as it stands in the north row of the top,
with every signal pin on its south edge. Its eight SRAMs stand in one row
along the north edge, and the standard cells fill the way channels between
them, a central column and a band along the south edge. The outline is sized
so that standard cells take 56% of the core less the SRAM footprints once the
slice is routed.

The first outline was derived from the first synthesis of the slice RTL at
``WAYS = 4`` (``make slice-synth``, 14,621 cells, 4,954 of them registers),
with 15% allowed on top of the synthesized area for taps, the clock tree and
repair. It gave a core of 177.66 by 95.04 um, in which the routed slice of
commit 42f2e89 (RTL of commit 72a9919) held 3,278 um2 of standard cells,
58.0% of the free area. Most of the growth from the placed 3,049 um2 was
hold buffers on the SRAM inputs and on the flops' data inputs.

The outline is therefore derived from the routed area. The routed area
moves by about 30 um2, half a point, between runs of the same RTL: cores of
179.82 and 179.28 um both routed at 55.4% (3,246 and 3,215 um2, commits
3c35805 and de7d6ad). A change of the RTL moves it further, because the
repair after the clock tree grows with the placed timing. The RTL of commit
71ef7b8 placed at -73 ps where the earlier RTL placed at -11 ps, and routed
at 3,287 um2 against 3,219 um2 in the same outline. Three runs of that RTL
routed at 3,287, 3,270 and 3,245 um2 (commits ae8679b, 3decca1 and
3f7273a), and the outline in use is derived from their mean, as given in
the following table. Only the central column changes, so that the SRAM row,
the channels and the south band keep their sizes, and the width is rounded
to whole sites.

================================  ==================  ======================================
Quantity                          Value               Basis
================================  ==================  ======================================
Routed standard-cell area         3,267 um2           mean of three runs, taps included
Free area at 56%                  5,834 um2
SRAM footprints                   11,236 um2          8 x 16.72 x 84 um
Core area                         17,070 um2          5,834 um2 free after rounding
Core height                       95.04 um            352 rows of 0.27 um, unchanged
Core width                        179.604 um          3,326 sites of 0.054 um
Central column                    19.924 um           core width less 8 banks and 4 channels
Core margin                       1.08 um             each side
Die                               181.764 x 97.2 um
================================  ==================  ======================================

The central column's rows start and end with taps whatever its width, so
the tap count does not change with it. The outline is derived again from
the measured area when the RTL is frozen.

2. SRAM row and channels
========================

Each way has a key bank and a record bank (``fakeram_256x128``, 16.72 by
84 um, pins on its west edge on M4). In each way pair the key bank is
mirrored (MY) so that its pins face east, the record bank is unrotated (R0)
with its pins facing west, and the way logic fills the channel between them.
The backs of neighbouring pairs abut. The SRAMs are never rotated, so their
M4 pins are reached along M4. The columns from west to east are listed in
the following table, in die coordinates of the outline in use.

=================  =======  ======  ===========  =================================
Column             x (um)   Width   Orientation  Contents
=================  =======  ======  ===========  =================================
Way 0 key bank     1.08     16.72   MY
Way 0 channel      17.80    6.48                 way 0 compare, SRAM inputs
Way 0 record bank  24.28    16.72   R0
Way 1 key bank     41.00    16.72   MY
Way 1 channel      57.72    6.48                 way 1, merge of ways 0 and 1
Way 1 record bank  64.20    16.72   R0
Central column     80.92    19.924               update stage, pseudo-LRU, scanner
Way 2 key bank     100.844  16.72   MY
Way 2 channel      117.564  6.48                 way 2, merge of ways 2 and 3
Way 2 record bank  124.044  16.72   R0
Way 3 key bank     140.764  16.72   MY
Way 3 channel      157.484  6.48                 way 3 compare, SRAM inputs
Way 3 record bank  163.964  16.72   R0
=================  =======  ======  ===========  =================================

The banks sit at y = 11.904 um, 0.216 um below the core's north edge (their
position is snapped so that the pins fall on M4 tracks). The south band runs
under the whole row and holds the port registers, the input FIFO and the
eviction buffer.

Over an SRAM only M5 and M6 are free, and M6 is the only horizontal layer
there. Ways 0 and 1 merge in the way 1 channel and ways 2 and 3 in the way 2
channel, so that one bundle of about 242 bits crosses each inner SRAM on M6
into the central column. The way channels are 6.48 um wide, which leaves
5.40 um of rows after the keep-outs. A channel also holds the hold buffers
of its two banks' 276 inputs, at about five buffers an input (about 80 um2 of
BUFx2), which is about a third of its row area at 56%.

Rows keep 0.54 um from every SRAM. Every row piece starts and ends with a
tap cell, and taps are placed every 25 um along the longer rows.

3. Pins
=======

Every signal pin is on M5 at the south edge, on the M5 track grid, in five
groups from west to east. Each group is spread evenly over its stretch of the
edge, given in the following table as a share of the die width.

=======================================================  ===========  ====  ===================
Ports                                                    Stretch      Pins  Partner at the top
=======================================================  ===========  ====  ===================
``upd_*``                                                0.04 - 0.40  172   dispatch, west end
``rst_n``, ``cfg_*``, ``now``, ``scan_en``, ``scan_in``  0.41 - 0.49  77    spine, west end
``clk``                                                  0.50         1     clock tree
``stat_*``, ``scan_out``                                 0.51 - 0.56  9     spine, east edge
``evt_*``                                                0.58 - 0.96  258   export column, east
=======================================================  ===========  ====  ===================

The top places slices 2 and 3 flipped about the x axis, so their pins face
the spine from the north.

4. Power grid
=============

The grid is listed in the following table. The M6 straps are the slice's
supply pins, which the top reaches from M7.

======  ===================  ==========  ==========  =======  =======================
Layer   Use                  Width (um)  Pitch (um)  Offset   Connection
======  ===================  ==========  ==========  =======  =======================
M1, M2  rails on every row   0.018       0.54        on rows  M1 to M2
M5      VDD and VSS straps   0.120       2.70        0.300    M2 to M5, SRAM M4 to M5
M6      straps, supply pins  0.288       5.40        0.513    M5 to M6
======  ===================  ==========  ==========  =======  =======================

The M5 straps cross the SRAMs and drop onto their M4 supply stripes. Over the
SRAMs the M6 straps take about one track in seven. The M5 pitch is half the
M6 pitch because the drop lies mostly in the rails. A way channel row is
5.4 um long, and at a 5.4 um M5 pitch it reached the straps at one end only:
the cells at its other end dropped 0.81% of VDD in the sign-off of commit
3decca1, against the slice's 0.5%.

5. Scan
=======

After the floorplan every flip-flop (DFFHQNxN) is replaced by SDFHxN of the
same drive and flavour, with SE on ``scan_en``. After the first global
placement the scan flip-flops are stitched into two chains by location. The
west half of the flip-flops forms chain 0 and the east half chain 1; each
chain runs outward through the lower half of its flip-flops and back through
the upper half in 6 um strips, so that both ends lie near the scan pins. The
last flip-flop of each chain drives ``scan_out``, which the RTL ties low.
SDFH has only a QN output, so each chain inverts at every stage.

6. Placement results
====================

The placed slice was built with ``make slice-place`` from commit 9cff908 (RTL
of commit 72a9919, six threads). The results are given in the following
table. Timing is at the slow corner with scan flip-flops, clock gates, 5% OCV
(10% on the SRAMs), 25 ps setup uncertainty and ideal clocks.

=================================  ================================
Figure                             Value
=================================  ================================
Placed cells                       20,418 (3,356 taps)
RVT, LVT, SLVT cells               17,419, 1,490, 1,509 (SLVT 7.4%)
Standard-cell area                 3,049 um2
Utilization (core less SRAMs)      54.0%
WNS, TNS at global placement       -42.4 ps, -77.1 ps
WNS, TNS after detailed placement  -21.9 ps, -37.7 ps
Global placement overflow          0.0997
Run time, synthesis to placement   36 s
=================================  ================================

The project check (``make slice-check``) passes all of its 13 items on this
layout. The picture ``fmc_slice_place.png`` is made by ``make
slice-picture`` (``scripts/place_image.tcl``).

.. image:: fmc_slice_place.png

The worst path at global placement runs from the update stage's valid
register ``u_update.rd_update_q`` to the eviction count ``u_evict.count_q[2]``
in 14 stages, where an AND3x1 drives 15.6 fF at 245 ps slew before repair.
After repair and detailed placement the worst path runs from
``g_pair[0].u_pair.carried_record_q[2]`` into ``u_evict.count_q[2]`` in 22
stages (-21.9 ps): ten OR, NOR and NAND gates of the packet counter's
all-ones test, the overflow term of ``evict_push``, and the count's adder.
The eviction count takes the update stage's push decision in the same cycle,
so the counter overflow test and the count update are in series.

7. M6 over the inner SRAMs
==========================

A global route of the placed slice, before the clock tree, gives an early
count of the nets that cross each inner bank on M6 (``make slice-crossing``,
``scripts/m6_crossing.tcl``). A net counts where its M6 guides cover the
bank's vertical centre line. The free tracks are the bank's 1,312 M6 tracks
less the 160 under the supply straps. The counts of the run of section 6 are
given in the following table.

=======================  ====  ==========  ================================
Inner bank               Nets  M6 tracks   Share of the free tracks
=======================  ====  ==========  ================================
Way 1 record bank        557   1,152       48.4%
Way 2 key bank           694   1,152       60.2%
=======================  ====  ==========  ================================

About 237 of the nets over each inner bank fan out from the central column to
all four ways, which is the write data of the banks. The rest are the way
and merge outputs and update-stage nets. The global route uses 52.9% of the
M6 resource over the whole slice and leaves 101 tracks of overflow on 100
cell edges, with 0.6% of the die above 100% at its tightest (95.8, 11.4 um),
where the central column meets the way 2 key bank. The map
``fmc_slice_m6.png`` (``scripts/congestion_image.py``) shows the M6 demand of
each global-route cell over its tracks, from blue (empty) to red (full),
with the SRAM outlines in white.

.. image:: fmc_slice_m6.png

The crossing over the way 2 key bank is above the half that the floorplan
aims at. Holding the way and merge registers in their channels by inclusive
regions was tried once on the same netlist: it raised the crossings to 927
and 845 nets and the M6 overflow to 9,525 edges, although the placed WNS
improved to -2.3 ps, so the regions were not kept.

Not yet checked at this stage: the clock tree, hold, detailed routing, the
global route after the clock tree, and the routed utilization.

8. Routed results
=================

The routed slice is built with ``make slice-final slice-views`` from commit
5c4e0c9 (RTL of commit 71ef7b8, six threads) in 1 min 16 s, from synthesis
to the hand-off views. The clock tree is BUFx12 throughout, with a 25 ps
skew bound and clock wires estimated on M5. Each SRAM is clocked by a
BUFx12 of its own, fed from the net that drives the nearest register leaf,
and the scan chains visit one clock leaf after another. Setup and hold are
repaired after the tree with a 10 ps hold margin, again at global route,
and the ECO stage on the routed database found nothing to repair. The
results are given in the following table, with timing, power and drop from
the whole sign-off of the same commit, which failed only its mutants check.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Placed cells, no fill or taps          18,441
Standard-cell area with taps           3,241 um2
Utilization (core less SRAMs)          55.6%
``utilisation_pct`` (SRAMs counted)    84.8%
Setup slack, SS                        +41.4 ps, both modes
Hold slack, FF                         +10.0 ps, both modes
Mean register clock arrival            326, 231 and 176 ps at SS, TT, FF
Clock skew, port register skew         34.0 ps, 12.8 ps
Worst register clock slew, TT          30.5 ps
Global route overflow                  642 tracks over the adjusted
                                       capacity, none over the tracks
Router violations                      0
Power, of which SRAMs                  34.2 mW, 26.6 mW (estimate)
Static drop                            0.40% (2.78 mV)
=====================================  ====================================

The picture ``fmc_slice_route.png`` is made by ``make slice-route-picture``
(``flow/slice/route_image.tcl``).

.. image:: fmc_slice_route.png

The global route of the same run (``make slice-grt-report``) puts 602 nets
over the way 1 record bank and 697 over the way 2 key bank on M6, 52.3% and
60.5% of their 1,152 free tracks, and uses 55.2% of the M6 resource. The
crossing over the way 2 key bank stays above the half that the floorplan
aims at, as it did at placement, and routes without a violation. In the
layout of release 1.0 (commit ``6957e96``) the global route after the clock
tree gives 45.7% and 61.3%, and the placed design 44.7% and 60.3%
(``make slice-crossing``). The floorplan is not changed, because the router
closes the crossing without a violation and a wider bank channel would
take area from the outline that the die area goal holds. The half stays as
the floorplan's aim and is not met over the way 2 key bank.

9. Hand-off views
=================

``make slice-views`` writes the views of the routed slice from the ECO
database into ``build/fmc_slice/abstract/``. Each timing view is written in
a session that holds its corner alone, from ``flow/slice/views.sdc``, which
has the clock and nothing else. The top applies its own driving cells,
uncertainty and derates. The files are listed in the following table.

=============================  =============================================
File                           Content
=============================  =============================================
``fmc_slice.lef``              Abstract for all four instances, 181.764 by
                               97.2 um, signal pins on M5, supply pins on
                               the M6 straps, M1 to M6 blocked
``fmc_slice_slow.lib``         Timing model at SS
``fmc_slice_typical.lib``      Timing model at TT
``fmc_slice_fast.lib``         Timing model at FF
``fmc_slice_CORNER.spef``      Extracted parasitics, one set of rules for
                               every corner
``fmc_slice.v``                Netlist without taps, fill and decap cells
``fmc_slice.sdc``              Slice constraints as closed, with the port
                               budgets' reference register
=============================  =============================================

The timing models count the slice's clock tree into every arc. The clock
latencies inside the slice are given in the following table for the run
of section 8, as the view sessions report them.

======  =====================  =====================
Corner  Earliest register pin  Latest pin (an SRAM)
======  =====================  =====================
SS      294 ps                 345 ps
TT      206 ps                 247 ps
FF      155 ps                 190 ps
======  =====================  =====================

The GDS carries the pin shapes on the pin datatype of the platform's layer
map, with their labels, so no copy of the pins is needed at the top.

