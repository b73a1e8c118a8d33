=============================
Cenote-FMC integration notes
=============================

1. Design
=========

Cenote-FMC is delivered as the hard macro ``fmc_top``, which the chip places
twice. Each instance holds four copies of the hardened slice ``fmc_slice``
and the two SRAMs of the export queue, and runs on the one clock ``clk`` at
1.125 GHz (889 ps). Its supply pins are its own M9 straps, which the drop
analysis feeds from bumps directly above them. The function, ports and
registers are given in :doc:`spec` and :doc:`interface`. This document
gives what the chip needs to place, clock, feed and time each instance.

Figures that the closure work still moves (clock insertion, slice budgets
and latency, sign-off results) sit in tables titled "run figures". Each
names the run record in ``runs/`` and the commit it came from, and is to be
refreshed from the next record. A figure that no record gives was read
from the sign-off report of the named run, or measured on its routed
databases by a script of section 15, and the text beside it says which.

Release 1.4 lays both levels out again from the RTL of record, which
carries release 1.3's parked flushes, with each SRAM clocked through a
clock gate of its own (``runs/release_1_4.rst``). Outline, pins, pin order
and the slice's outline are unchanged. The port slack, the top clock and
the power and drop figures below are those of release 1.4, from the
layouts of its ``make signoff`` (the run of commit 8e05e8d). The other
run figures remain those of release 1.2 where not stated otherwise, and
section 4.3 gives what changed at the descriptor port in release 1.3.

2. Outline
==========

The top is a rectangle of fixed size, given in the following table. The
outline is computed from the slice view and derived in
:doc:`floorplan_top`, section 2.

==========================  ========================================
Item                        Value
==========================  ========================================
Die                         481.14 x 240.57 um (115,748 um2)
Core                        inset 1.296 um in x and 1.08 um in y
Core area                   114,091 um2
Site, row height            0.054 um, 0.27 um
GDS top cell                ``fmc_top``, origin at the lower left
GDS database unit           0.25 nm (0.00025 um)
==========================  ========================================

The database unit was read from the GDS of the top of
the sign-off of release 1.2 (commit f73ef39, ``runs/release_1_2.rst``) with
``scripts/integration/gds_cells.py``. The GDS must be merged into a chip
of the same or a finer unit.

The repository sets no orientation rule for the top in the chip. Its signal
pins are on M4, which runs horizontally, on its west and east edges, so
orientations that keep those edges vertical (R0, MX, MY, R180) leave the
pins reachable along M4. No such placement was tried. The spacing between
the two instances and between an instance and other chip blocks is not
given.

3. Signal pins
==============

Every signal pin is a rectangle of 0.084 by 0.024 um on M4, placed by the
pin placer within the band of its edge (:doc:`floorplan_top`, section 5).
The west band is the height of the spine. The east band runs from the south
margin to the top of the spine, and the placer put every east pin in its
upper part. The pins are listed in the following table, with the span that
the routed top of the sign-off of release 1.2 (commit f73ef39,
``runs/release_1_2.rst``) holds, measured from its final DEF with
``scripts/integration/port_map.py``. The spans are y coordinates in die
coordinates.

====================================  =====  =====  ========  =========================
Ports                                 Pins   Edge   Layer     Span, um
====================================  =====  =====  ========  =========================
``clk``                               1      west   M4        126.252
``rst_n``                             1      west   M4        112.524
``desc_valid``, ``desc_data[191:0]``  193    west   M4        99.948 to 140.844
``desc_ready``                        1      west   M4        132.588
``tick``                              1      west   M4        116.940
``scan_en``                           1      west   M4        127.596
``scan_in[9:0]``                      10     west   M4        99.372 to 141.228
``exp_valid``, ``exp_data[255:0]``    257    east   M4        116.556 to 141.228
``exp_ready``                         1      east   M4        116.652
``scan_out[9:0]``                     10     east   M4        98.412 to 116.460
====================================  =====  =====  ========  =========================

The pins of a bus are interleaved with those of other ports within the
band, so every pin position is taken from the DEF, not from this table.
``desc_data[191:140]`` is reserved and unread (:doc:`interface`, section 3),
and the pins are present. In the GDS the 476 signal pin shapes lie on
40/251 with their labels on 40/2, and the 191 supply pin shapes on 90/251
with one label for each net on 90/2, the M4 and M9 pin and label
datatypes of the platform's layer map, as ``gds_cells.py`` reads them.

4. Port timing
==============

4.1 Budgets
-----------

Each port delay of ``constraints/fmc_top_func.sdc`` and
``constraints/fmc_top_shift.sdc`` counts from the clock edge as it arrives
at the top's registers, through ``at_mean_arrival clk``, which refers the
delay to the register nearest their mean arrival. The port budgets of the
specification (:doc:`spec`, section 15) are given in the following table,
in ps.

=========================================  =========  =========  ==========  ==========
Ports                                      Input max  Input min  Output max  Output min
=========================================  =========  =========  ==========  ==========
``desc_valid``, ``desc_data``              355        0
``desc_ready``                                                   355         0
``tick``                                   445        0
``exp_ready``                              485        0
``exp_valid``, ``exp_data``                                      485         0
``rst_n``, ``scan_en``, ``scan_in``        445        0
``scan_out``                                                     445         0
Every port, shift mode                     4,000      0          4,000       0
=========================================  =========  =========  ==========  ==========

An input may therefore arrive at its pin up to the maximum after the edge at
the top's registers, and must not change before the minimum. For an output,
the chip's path from the pin to its capturing register, with that register's
setup, may take up to the maximum, and the output hold of 0 ps asks for no
delay outside. The budgets assume that the chip registers facing these
ports see the clock edge at the same time as the top's register mean of
section 5, and any difference between the two is spent from the budget.

The constraints apply a ``BUFx2_ASAP7_75t_R`` as the driver of every input,
the clock port included, and a load of 5 fF to every output. A weaker driver
or a larger load spends slack of the top. Setup uncertainty is 25 ps and
hold uncertainty 8 ps in both modes, with a 5% on-chip variation derate on
cells and wires (10% on the SRAMs). Setup is signed off at SS, hold at SS
and FF. The constraints hold no false or multicycle path. ``scan_en`` is
fixed by case analysis in each mode (0 in ``func``, 1 in ``shift``), so a
change of ``scan_en`` is timed in neither mode. The project's files
take ``at_mean_arrival`` from the helper of the installed sign-off
command. The hand-off SDC files of each mode and corner are written out
from them for the signed-off layout, with the reference register named,
and need no helper (:doc:`handoff`, section 1.1).

4.2 Port slack
--------------

The slack that the routed top leaves inside it, beyond each budget, is
given in the following table in ps, for the functional mode. It was
measured with ``scripts/integration/top_ports.tcl`` on the final netlist and
parasitics of the top of release 1.4, whose layout ``make signoff`` of
the release rebuilt byte for byte. The worst input setup slack
(``exp_ready``) is that sign-off's own worst setup slack (+60.6 ps), within
1 ps.

.. table:: Run figures: port slack, the layouts of release 1.4 (``runs/release_1_4.rst``)

   =============================  ========  =======  ========  =======
   Ports                          Setup SS  Hold SS  Setup FF  Hold FF
   =============================  ========  =======  ========  =======
   ``desc_valid``, ``desc_data``  207.9     74.4     359.8     26.1
   ``desc_ready``                 192.3     252.6    357.9     125.1
   ``tick``                       159.8     104.1    287.6     32.4
   ``exp_ready``                  59.5      67.6     204.5     21.8
   ``exp_valid``, ``exp_data``    162.2     131.3    269.4     66.0
   ``rst_n``                      134.1     120.1    277.2     36.1
   ``scan_in``                    99.5      85.2     258.0     28.1
   ``scan_out``                   172.3     124.3    275.3     62.1
   =============================  ========  =======  ========  =======

The setup slack at SS of ``exp_ready`` and the hold slack at FF of
``desc_data`` are the smallest of the ports. Flat timing of the same
layouts meets hold at every port (section 13).

4.3 Descriptor flow control
---------------------------

``desc_ready`` is registered and falls when the six-entry dispatch queue
fills. Packets fill it while their slice has no input credit, so traffic
that sends every descriptor to one slice sees it low for runs of a few
cycles at half the offered rate, 17 cycles at most in the flush runs of
:doc:`spec`, section 8.1. Since release 1.3 a flush that is accepted while
another flush's pass runs no longer stops the port. It waits apart, and
the packets behind it go on. In release 1.2 it held the port for up to
8,227 cycles (7.3 us) on a full cache.

Commands still stop the port in one case, which the source of the
descriptors must allow for. The running flush, the flushes that wait and
the command replies not yet exported share four places, and a command or
flush that finds none free holds the port until the running flush's reply
leaves, for up to the rest of a pass (287,000 cycles at ``WAYS`` = 4 under
saturating new flows, about 255 us). Behind one flush this takes four
commands, behind a flush and a waiting one three. The reply of a flush
that waits behind k others leaves after k + 1 passes.

5. Clock
========

The clock enters at the ``clk`` pin on the west edge. Both levels build
their clock trees of one cell, ``BUFx12_ASAP7_75t_SL``. The pin drives one
of them, the first of the root delay cells, behind which the top delays
its whole register tree until every slice branch can meet it
(:doc:`floorplan_top`, section 10). Each export SRAM is clocked from the
register tree through its own clock gate and buffer, and sees an edge
only on an access. The functional period is 889 ps. The shift clock is
100 MHz (10,000 ps), and the same tree serves both modes. The figures of
the routed top are given in the following table. The insertion delay is
the mean rising clock arrival at the 5,551 registers of the top, slices
and SRAMs left out.

.. table:: Run figures: top clock, the layouts of release 1.4 (``runs/release_1_4.rst``)

   ========================================  ============  =====  ============
   Figure                                    SS            TT     FF
   ========================================  ============  =====  ============
   Insertion delay, register mean, ps        399.8         313.1  265.4
   Earliest and latest register, ps          388.4, 410.0         252.4, 276.8
   Port register skew to the mean, ps        7.0           9.4    11.4
   Load of the ``clk`` pin, fF               1.5 to 1.8           1.7 to 2.0
   ========================================  ============  =====  ============

The insertion delays and port register skews are those of the clocks
check of the release sign-off, TT included. The earliest and latest
registers and the pin load were measured with ``top_ports.tcl``. The pin
load is the input capacitance of one buffer and 0.5 fF of wire, and the
chip's clock driver must be sized for it. The clock pins of the high and
low export queue SRAMs arrive 52.7 and 54.9 ps after the register mean at
SS (35.8 and 37.6 ps at FF), and the slices' clock pins 193 to 202 ps
before it at SS, which their own trees make up.

6. Reset
========

``rst_n`` is synchronous to ``clk`` and active low. It must stay low for
at least 8 cycles. It passes two registers of the top and one more in each
slice, and has the input budget of 445 ps in section 4. The second stage
of the top is built five times. ``rst_stage2`` resets the top's own units,
and each slice takes ``rst_n`` from its own copy (``rst_slice0`` to
``rst_slice3``), which is placed beside that instance's ``rst_n`` pin.
``desc_ready`` is cleared from the first stage, so that no descriptor is
taken at the first edge at which the top's units are in reset
(``make test-reset-ready``). A reset clears no
SRAM. Each slice clears its 256 sets after the reset, so ``desc_ready``
first rises about 271 edges after the first edge that samples ``rst_n``
high. The behaviour of both ports at each edge around a reset is given in
:doc:`interface`, section 10.

7. Scan
=======

Every flip-flop is a scan flip-flop (``SDFH``, which has only an inverting
output). The ten chains enter on ``scan_in`` at the west edge and leave on
``scan_out`` at the east edge. Chains 0 to 7 run through the slices
(chain ``2k`` and ``2k+1`` through slice ``k``) and pass three pipeline
registers of the top, and chains 8 and 9 are the top's own. ``scan_en`` is
high for shift, which runs at 100 MHz. Sign-off times ``scan_en`` in the
shift mode at every scan multiplexer and clock gate test enable of both
levels, against the slice budget of section 4. The chains are listed in the
following table, as ``scripts/own/scan_chains.py`` traced them through the
netlists of both levels that the sign-off of the working build of release
1.6 timed (``runs/release_1_6.rst``). A chain with an odd count of
inversions gives its data inverted at ``scan_out``. Chains 8 and 9 hold
2,764 flip-flops each. They visit the top's clock leaves one after another
(``flow/top/scan_reorder.tcl``), and change leaf 133 and 144 times where
the stitch by place alone changed 1,755 and 1,933 times, as the clock tree
stage of the same layout logged them. Each starts behind a buffer of its
own at ``scan_in``.

.. table:: Run figures: scan chains, sign-off of the working build, release 1.6

   ===========  =====================  ==========  ==========  ==============
   Chains       Through                Flip-flops  Inversions  At ``scan_out``
   ===========  =====================  ==========  ==========  ==============
   0, 2, 4, 6   slice chain 0          2,482       2,485       inverted
   1, 3, 5, 7   slice chain 1          2,481       2,484       true
   8, 9         top only               2,764       2,764       true
   ===========  =====================  ==========  ==========  ==============

The slice chains alone hold 2,479 and 2,478 flip-flops, with 2,479 and
2,478 inversions. The own checks of the same run shifted a pattern through
the ten chains of the routed top and the two of the slice in the
simulator, and compared 300 bits at every ``scan_out`` with no mismatch.
The simulation runs without cell delays (:doc:`own_checks`, section 4), so
the shift is checked for its function and timed only by sign-off.

8. Power
========

8.1 Supply pins and grid
------------------------

The supply pins of the top are its M9 straps, which run north to south over
the whole height of the core. They are listed in the following table, as
``port_map.py`` read them from the final DEF of the sign-off of release
1.2 (commit f73ef39, ``runs/release_1_2.rst``).

======  =====  ======  =========  ==========  =========  ===================
Net     Layer  Straps  Width, um  Length, um  Pitch, um  First centre, x, um
======  =====  ======  =========  ==========  =========  ===================
VDD     M9     95      1.5        238.428     5.0        5.046
VSS     M9     96      1.5        238.428     5.0        2.546
======  =====  ======  =========  ==========  =========  ===================

The grid of each level is given in the following table. The top reaches the
slice supply pins, which are the slice's M6 straps, through M7
(:doc:`floorplan`, section 4, and :doc:`floorplan_top`, section 6).

=====  ======================  ===========  ==========  ============================
Level  Layer                   Width, um    Pitch, um   Use
=====  ======================  ===========  ==========  ============================
Slice  M1, M2                  0.018        0.54        Rails on every row
Slice  M5                      0.120        2.70        Straps, onto the SRAM M4
Slice  M6                      0.288        5.40        Straps, supply pins
Top    M1, M2                  0.018        0.54        Rails in the top's own rows
Top    M5, M6                  0.12, 0.288  2.16, 4.32  Over the queue SRAMs only
Top    M7                      0.544        5.4         Straps over the whole die
Top    M8                      1.5          5.0         Mesh, horizontal
Top    M9                      1.5          5.0         Mesh, vertical, supply pins
=====  ======================  ===========  ==========  ============================

8.2 Feed
--------

The drop analysis feeds the top at the chip bumps, which it assumes as
given in the following table (``flow/top/bump_sources.tcl``,
:doc:`floorplan_top`, section 7). The chip's bump array must give each
instance at least this feed, or the drop figures below no longer hold.

=============================  ================================================
Item                           Value
=============================  ================================================
Array                          12 x 6 bumps, centred on the core
Pitch                          40 um
Pad                            20 um
First bump                     VDD, centred at (20.57, 20.285) um
Supplies                       VDD and VSS in a checkerboard, 36 bumps each
Feed points                    three on each M9 strap of the bump's own net
                               under its pad (centre and 6.67 um either side),
                               432 per supply
Sources                        ideal, static
=============================  ================================================

8.3 Drop and power
------------------

The static drop limit of 3% on each rail is shared between the levels as
:doc:`spec`, section 14, gives it (slice 0.5%, top 2.5%). The drop of each
level is analysed with ideal sources at its own pins, so the two are added.
The results of the sign-off reports of both levels are given in the
following table, of the 0.7 V typical supply.

.. table:: Run figures: static drop, the sign-off of release 1.4 (``runs/release_1_4.rst``)

   =====  ======  ===============  ===============  ========================
   Level  Limit   VDD              VSS              Worst place
   =====  ======  ===============  ===============  ========================
   Slice  0.5%    0.33% (2.33 mV)  0.24% (1.65 mV)  SRAM clock buffers
   Top    2.5%    0.88% (6.18 mV)  0.79% (5.50 mV)  under ``u_slice1``,
                                                    ``u_slice2``
   Sum    3.0%    1.22%            1.02%
   =====  ======  ===============  ===============  ========================

The power of the top is 93.4 mW at TT on the top bench's workload run,
of which 85.3 mW is in macros. Each slice counts there with the 21.0 mW of
its own run, of which 14.0 mW is in its eight SRAMs. Both figures come from
the same sign-off. Since release 1.4 each SRAM sees a clock edge only on an
access, which took the top from 152.4 mW. The top's drop above is solved at
these powers, and :doc:`power`, section 12, gives the drop solved again at
the power that each instance draws on the top's workload, with each SRAM
counted at no less than the statement's 2 mW: 1.22% on VDD and 1.09% on
VSS summed. For the chip's budget, one instance draws 82.7 mW at TT on
that workload (:doc:`power`, section 12). These are estimates. The SRAMs
have a typical Liberty view only, the analysis takes its switching energy
alone, and the saving of the clock gates is the clock energy of that model,
which a compiled SRAM that gates its clock inside would not show. The
activity comes from a run without cell delays, so glitch power is left
out. Dynamic drop and electromigration were not analysed.

9. Layers and keep-outs
=======================

The top routes signals on M2 to M7 (clock nets from M4) and uses M8 and M9
for the supply mesh alone, and its sign-off finds no signal net above M7
and no supply above M9. Every metal layer over the top is therefore in
use, and the chip routes no signal across it. The kit's ``Pad`` layer
above M9 carries nothing of the top.

Inside the top, each slice blocks M1 to M6 over its whole area, and the top
routes only M7 over it and reaches its M6 supply pins from M7. Rows are cut
2 um around every macro, and the channel between the two slices of a row is
4.428 um. The keep-out that the chip must leave around each instance is
not given.

10. Hand-off views
==================

The views of each level, with what they model and leave out, are listed in
the following table. Paths are relative to the repository, where ``build/``
holds every result. The top has no LEF abstract and no timing model of its
own, so the chip places it from its DEF or GDS and times it from its
netlist and parasitics with the slice views below. ``make handoff`` copies
these views into ``build/handoff/`` with a manifest of their checksums, and
reads each back once (:doc:`handoff`).

=========  ====================================================  ===================================================
View       Files                                                 Models, and leaves out
=========  ====================================================  ===================================================
GDS        ``build/fmc_top/results/final.gds``                   The top with the slice merged from ``SLICE_GDS``,
                                                                 which the levels check of sign-off holds to the
                                                                 GDS that the slice's own sign-off judged. The SRAM
                                                                 cell ``fakeram_256x128`` is empty (no layout), and
                                                                 no metal density fill is inserted
DEF        ``build/fmc_top/results/final.def``                   Placement, routing, pins and supply straps of the
                                                                 top, the slices and SRAMs as macros
Netlist    ``build/signoff/fmc_top/layout/final.v``,             The routed top, with ``fmc_slice`` and
           ``final.pg.v``                                        ``fakeram_256x128`` as cells, and with supply pins
                                                                 in the second file
SPEF       ``build/signoff/fmc_top/parasitics/SS.spef``,         The top's wires. One set of extraction rules serves
           ``TT.spef``, ``FF.spef``                              every corner, so the three files hold the same
                                                                 wires
SDC        ``constraints/fmc_top_func.sdc``,                     Clock, budgets of section 4, derates and
           ``constraints/fmc_top_shift.sdc``                     uncertainty of each mode
LEF        ``build/fmc_slice/abstract/fmc_slice.lef``            The slice, 181.764 x 97.2 um, signal pins on M5,
                                                                 supply pins on the M6 straps, M1 to M6 blocked. It
                                                                 states no SYMMETRY
Liberty    ``build/fmc_slice/abstract/fmc_slice_slow.lib``,      The slice at SS, TT and FF, with its clock tree
           ``_typical.lib``, ``_fast.lib``                       counted into every arc and its clock latency
                                                                 (``min_`` and ``max_clock_tree_path``). Written with
                                                                 the clock alone, so no driver, derate or uncertainty
                                                                 is inside
Netlist    ``build/fmc_slice/abstract/fmc_slice.v``              The routed slice without taps, fill and decap
SPEF       ``build/fmc_slice/abstract/fmc_slice_CORNER.spef``    The slice wires, one rule set for every corner
SDC        ``build/fmc_slice/abstract/fmc_slice.sdc``            The slice constraints as closed
SRAM       the kit platform's ``fakeram_256x128`` LEF and        An abstract and a typical timing and power view.
           Liberty                                               No layout, no SS or FF view
=========  ====================================================  ===================================================

Timing that includes the SRAMs rests on the typical view with a 10%
derate, and power and drop rest on its typical switching energy. The kit
has no LVS deck, so the LVS of sign-off traces the metal and vias of the
GDS to the cell pins and extracts no device. It takes the SRAMs as black
boxes at their LEF pins, and at the top it traces to the slice pins without
looking inside. The DRC deck judges a sample of windows, 245 of the top's
1,225 and 38 of the slice's 190 in the sign-off of release 1.2 (commit
f73ef39, ``runs/release_1_2.rst``), and leaves unjudged the markers of the rules that the kit's stock blocks
break too (501,574 in 15 rules at the top, 22,726 in 12 rules in the
slice). A flat timing run of both levels is the project's own check
(:doc:`own_checks`, section 3).

11. The slice as a hardened partition
=====================================

11.1 Placement
--------------

``fmc_slice`` is hardened once and placed four times in each instance of
the top. It is either unrotated (R0, the north row, pins facing south) or
flipped about the x axis (MX, the south row, pins facing north), so that
every pin edge faces the spine. It is never rotated or mirrored about y.
Every origin lies on a 0.432 um grid in x and on the row grid in y, so that
the M5 pins land on the top's tracks in both orientations. The placed
instances are listed in :doc:`floorplan_top`, section 3.

11.2 Pins
---------

The 517 signal pins are rectangles of 0.024 by 0.24 um on M5, all on the
south edge, in the groups of the following table from west to east. The
spans are x coordinates in the slice, measured with ``port_map.py`` on the
final DEF of the sign-off of release 1.2 (commit f73ef39,
``runs/release_1_2.rst``).

=======================================================  ====  ==================  ==========================
Ports                                                    Pins  Span, um            Partner at the top
=======================================================  ====  ==================  ==========================
``upd_*``                                                172   7.260 to 72.684     dispatch, west end
``rst_n``, ``cfg_*``, ``now``, ``scan_en``, ``scan_in``  77    74.508 to 89.052    spine, west end
``clk``                                                  1     90.876              clock branch
``stat_*``, ``scan_out``                                 9     92.700 to 101.772   spine, east
``evt_*``                                                258   105.420 to 174.492  export column, east
=======================================================  ====  ==================  ==========================

The supply pins are 18 VDD and 18 VSS straps on M6, 0.288 um wide and
179.604 um long, at a pitch of 5.4 um. The four outputs that the word
layout holds at 0 (``evt_data[243]``, ``[244]``, ``[253]``, ``[254]``) each
have a tie cell of their own (``TIELOx1_ASAP7_75t_L``), as the slice
netlist of the same sign-off holds them.

11.3 Constraints
----------------

One constraint set serves all four instances, ``constraints/fmc_slice_func.sdc``
and ``constraints/fmc_slice_shift.sdc``, with the port limits of
``signoff/fmc_slice.toml``. Each budget is taken for the instance farthest
from its partner and counts from the mean clock arrival at the slice
registers. The first derivation is in :doc:`budgets`, section 3. The
budgets were revised once to the outside delay that the first flat run
measured (:doc:`budgets`, sections 4 and 5), and the minimum budgets are
now given for each corner, picked by the timing corner. The top's layout
holds both budgets of every slice port through copies of the slice's
timing views, and its constraints no longer bound the slice ports from
the slice's clock pin (:doc:`budgets`, section 7). The flat timing of
the sign-off of release 1.2 (commit f73ef39, ``runs/release_1_2.rst``)
finds every slice port of every instance within its maximum and its
minimum budget, judged on its outside arrival, at SS, TT and FF in both
modes.

11.4 Clock latency
------------------

The top balances each slice as :doc:`floorplan_top`, section 10, gives. A
slice's registers see its clock pin plus its own latency, taken midway
between the earliest and latest sinks of its timing view for a 20 ps edge.
Each slice branch is built of the tree's buffer alone, and aims this
arrival 20 ps (SS) and 14 ps (FF) after the register mean that the clock
tree stage estimates, because the routed register tree reaches its
registers about that much later. The latency of the views of the
sign-off of release 1.2 (commit f73ef39, ``runs/release_1_2.rst``) is
given in the following table, beside the mean register arrival of the
slice's own sign-off.

.. table:: Run figures: slice clock latency, the sign-off of release 1.2 (commit f73ef39, ``runs/release_1_2.rst``)

   ======  =================  ===============  ===========  ===============================
   Corner  Earliest sink, ps  Latest sink, ps  Midway, ps   Sign-off register mean, ps
   ======  =================  ===============  ===========  ===============================
   SS      173.2              214.8            194.0        211.8
   TT      131.0              164.9            147.9        158.1
   FF      107.1              137.8            122.4        129.1
   ======  =================  ===============  ===========  ===============================

The sink times are the 20 ps entries of the rising ``min_`` and
``max_clock_tree_path`` arcs of the three Liberty views, and the register
means come from the clocks check of the slice's sign-off.
The clock pin of each instance in the routed top, and its registers against
the top's register mean (the pin arrival plus the midway latency), are
given in the following table. The pin arrivals were measured with
``top_ports.tcl`` on the same sign-off.

.. table:: Run figures: slice branches, the sign-off of release 1.2 (commit f73ef39, ``runs/release_1_2.rst``)

   ============  ===========  =================  ===========  =================
   Instance      Pin SS, ps   Registers SS, ps   Pin FF, ps   Registers FF, ps
   ============  ===========  =================  ===========  =================
   ``u_slice0``  210.2        -3.5               136.1        -8.6
   ``u_slice1``  233.5        +19.8              158.6        +13.9
   ``u_slice2``  210.5        -3.2               136.5        -8.2
   ``u_slice3``  220.2        +6.5               149.0        +4.3
   ============  ===========  =================  ===========  =================

Every slice lies within the window of 44.45 ps of :doc:`spec`, section 15.
In the flat timing of the same run, the mean late clock arrival at the
port registers of each slice lies between 4.0 ps before and 20.4 ps after
that of the top registers facing it at SS, and between 6.1 ps before and
18.3 ps after at FF (``build/own/flat/ports.txt``).

12. Spare cells and metal-only changes
======================================

Both levels carry spare cells for changes after masks (specification,
sections 12.1 and 13.1). The slice holds 20 groups and the top 24, each of
thirteen spares and a tie: two ``INVx3``, two ``NAND2x2``, three ``NOR2x2``, one each
of ``NAND3x2``, ``AO21x2``, ``OA21x2``, ``XOR2x2``, ``AO22x2`` (the
multiplexer) and ``DFFHQNx1``, and the ``TIELOx1`` that ties the group's
inputs. Instances are named ``spare_gNN_ROLEi`` (for example
``spare_g22_nor1``), the tie nets ``spare_gNN_low``. The slice's spares
come with each of its four instances. The groups stand at the centres of
clusters of the placed logic, so at the top they lie along the spine and
three (``g21`` to ``g23``) in the export column, as
``doc/fmc_top_spares.png`` shows. Every input of a spare gate is tied low
and every output is open. The top's spare flops are sinks of the ungated
clock tree; the slice's have their clock pin on the group's tie, off the
tree, so a slice change that uses one also connects it to the nearest
clock leaf. Every spare flop has D tied low and is on no scan chain, so a
used spare flop is unknown to scan patterns. ``make spare-report`` gives the groups, the
cells by type and the largest distance from any placed cell to a spare of
each role.

The metal-only path of release 1.5 (``scripts/eco.mk``, ``flow/eco/``,
``eco/``) stays in the tree outside the build and CI, since the top is now
laid out from an RTL of record that holds that change. It runs at commit
c50c592, on that release's base top, where ``make eco-final`` synthesizes
the patched RTL on the spare cell types alone, finds the endpoints whose
function changed, writes the patch cells from functions that the routed top
already computes, assigns each patch cell to a free spare of its type by
place, adds spare inverter pairs or chains on patch nets longer than 60 um,
cuts the used spares' tie connections, and routes the changed nets again on
M2 to M4 on the routed base. A net of the routed top is reused only where
its cone reads the same registers and ports as the function it stands for
and, up to 20 of them, agrees on every assignment (``make
test-eco-cones``). The assignment runs in five sessions, each weighing the
nets of the paths that the earlier ones left below +15 ps at SS, in plain
timing or, through the rerouted nets, in the router's crosstalk timing, on
which the patch is also routed; the session with the best setup slack, the
lower of the two timings, is kept. No cell is added, removed, moved or
resized. ``make eco-frozen-table`` lists the metal and via layers that kept
every shape, and the ECO variant's sign-off (``signoff/fmc_top_eco.toml``)
freezes the base layers, pins, outline, clock tree and those layers against
the base's DEF. ``make eco-equiv`` proves the ECO'd top equal to the
patched RTL, and ``make test-eco-equiv`` sees the proof fail against the
RTL of record. The slice is never changed by a top-level patch, and its GDS
stays byte for byte.

13. Sign-off status
===================

The state of both levels and of the flat timing is given in the following
table, from the sign-off of the working build with ``--record`` on the
layouts of release 1.6 (``runs/release_1_6.rst``, section 6).

.. table:: Run figures: sign-off with ``--record`` of the working build, release 1.6

   ====================  ================  ==================  =======================
   Figure                Slice             Top                 Flat
   ====================  ================  ==================  =======================
   Verdict               SIGNOFF PASS      SIGNOFF PASS        PASS (own check)
   Setup slack, SS       +23.1 ps          +58.4 ps            +23.41 ps
   Hold slack            +7.2 ps (FF)      +7.7 ps (FF)        +7.15 ps (FF)
   Static drop, VDD      0.29%             0.88%
   Power                 21.07 mW          94.31 mW
   ====================  ================  ==================  =======================

The flat figures are those of the functional mode, and the flat port
register skew, the farthest port register from the joint mean of a slice
and the top registers that face it, is 25.5 ps. The final netlists hold
849 hold buffers in the slice and 690 at the top, counted as the
instances named ``hold*``. ``signoff/pending`` holds one open item, the
project's check of the router's crosstalk-only timing on the slice
(``xtalk_report``).

14. Figures not given
=====================

The following figures that the chip needs are not given by the repository
or by the measurements above.

* An abstract (LEF) and a timing model (Liberty) of ``fmc_top``.
* The keep-out around each instance, the spacing between the two instances,
  and the orientations allowed in the chip.
* Dynamic drop, electromigration, and drop with the chip's own bumps and
  package in place of ideal sources.
* SRAM layout, SRAM timing at SS and FF, and SRAM power beyond the
  Liberty's typical switching energy.
* A shift simulation of the routed top's chains with cell delays.
* DRC of the whole GDS, beyond the sampled windows of sign-off.

15. Measurement scripts
=======================

The figures above that no run record gives were made by the scripts in the
following table, run from the repository root on the views of section 10.
Each script stops with a line starting ``FAIL`` when an input is missing or
a part of it cannot be read.

=======================================  ======================================  ================================
Script                                   Reads                                   Figures
=======================================  ======================================  ================================
``scripts/integration/port_map.py``      final DEF of either level               Pin spans, layers and sizes,
                                                                                 supply straps
``scripts/integration/gds_cells.py``     final GDS of either level               Database unit, empty SRAM cell,
                                                                                 pin and label layers
``scripts/integration/top_ports.tcl``    top netlist, SPEF and functional SDC    Port slack, register clock
                                         with the slice view of one corner       spread, ``clk`` load, macro
                                                                                 clock pins
``scripts/own/scan_chains.py``           final netlists of both levels           Chain lengths and inversions
=======================================  ======================================  ================================

The runs behind the figures of release 1.2 were the following, on the
build of its sign-off, with the top's sign-off output under
``build/signoff/fmc_top``. The timing script also needs ``FLOW_HOME`` for
the kit's Liberty files, and was run once with ``CORNER=SS`` and the slow
slice view, and once with ``CORNER=FF`` and the fast one. ::

  python3 scripts/integration/port_map.py build/fmc_top/results/final.def
  python3 scripts/integration/port_map.py build/fmc_slice/results/final.def
  python3 scripts/integration/gds_cells.py build/fmc_top/results/final.gds \
      --cells fmc_slice fakeram_256x128
  CORNER=SS TOP_NETLIST=build/signoff/fmc_top/layout/final.v \
      TOP_SPEF=build/signoff/fmc_top/parasitics/SS.spef \
      SLICE_LIB=build/fmc_slice/abstract/fmc_slice_slow.lib \
      TOP_SDC=constraints/fmc_top_func.sdc \
      sta -no_init -exit scripts/integration/top_ports.tcl
  python3 scripts/own/scan_chains.py \
      --netlist fmc_slice=build/signoff/fmc_slice/layout/final.v \
      --netlist fmc_top=build/signoff/fmc_top/layout/final.v \
      --order fmc_slice,fmc_top --out build/own/scan/chains.json

The GDS script runs in a Python that has the ``klayout`` module. The chain
tracing also ran within the own checks of the sign-off and traced the same
chains, and the flat figures of sections 11 and 13 come from the flat
timing of the same checks. The slice latency was read from the rising
clock tree arcs of the three Liberty views under
``build/fmc_slice/abstract/``.
