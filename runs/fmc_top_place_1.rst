===================================
Top placement on a rough slice view
===================================

1. Run
======

The top was synthesized with the slice as a black box and taken through the
layout flow to detailed placement in ``build/fmc_top`` (``make top-synth
top-floorplan top-place top-def THREADS=4``). The slice views were a rough
abstract written from the placed slice database: its LEF, and Liberty at
the slow, typical and fast corners from ideal clocks and placement
parasitics. The whole run took 35 s, global placement 6.3 s.

2. Outline
==========

The first trial used a stand-in slice of 200 by 96 um and put the
SRAM pair at both sides of whatever column the 2:1 outline left. With the
real slice width of 179.82 um that column grew to 114.7 um and the SRAMs
stood 79 um apart, so the pair was anchored to the east edge with a 20 um
channel and the remaining width given to the east end of the spine.

==================  ==============  ==============
Figure              First trial     This run
==================  ==============  ==============
Slice view, um      200.0 x 96.1    179.8 x 97.2
Outline, um         476.8 x 238.4   481.1 x 240.6
Export column, um   69.9            53.5
SRAM channel, um    34.3            20.0
==================  ==============  ==============

3. Timing
=========

Setup at the slow corner, from ``flow/top/report_place.tcl``::

  worst slack max -146.34
  tns max -679.09
  scan_out[4] (output)          419.00  565.34 -146.34 (VIOLATED)
  u_ingress.desc_ready ... /D   823.59  861.82  -38.23 (VIOLATED)

Seven of the eight slice scan outputs fail. The slice drives ``scan_out``
about 280 ps after its clock pin into the spine wire, and the wire from the
west slices to the east edge takes most of the rest, against the 419 ps
that the 445 ps port budget leaves. The slice's own budget for
``scan_out`` (315 ps) does not include that port budget, so the slice and
top budgets for the scan ports have to be brought together. The
``desc_ready`` path is logic depth in the dispatch credit logic. A timing
repair after placement (the flow's optional post-placement step, tried
once) moved the worst scan output to -132.9 ps and did not close either
kind, so it was not kept.

4. Not checked
==============

The slice view has no clock tree, so its arcs leave out the insertion delay.
The static drop of the power grid was not computed. The project's floorplan
check passes 9 of 11 items at the top. It fails ``pin_side``, which knows a
single pin edge, and ``scan_chains``, which does not follow a chain through
a hardened slice.
