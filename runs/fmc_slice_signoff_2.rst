==============================
Slice second whole sign-off
==============================

1. Run
======

The slice of commit 3decca1 was built with ``make slice-final slice-views``
in a clean worktree (1 min 27 s, no router violation, the ECO stage found
nothing to repair) and given the whole sign-off with ``--record`` (11 min
33 s). The verdict was SIGNOFF FAIL with 25 checks passed and two failed.

=========  ==============================================================
Check      Finding
=========  ==============================================================
ir         drop/VDD 0.810% (5.67 mV) and drop/VSS 0.777% (5.44 mV),
           against 0.5%, at ``clkbuf_sram_73043`` (159.138, 95.85)
mutants    all: 70%, 21 of 30 caught, against 85%
=========  ==============================================================

Setup was +36.4 ps at SS and hold +10.5 ps at FF in both modes. The bench
measured 496.1 updates per 1,000 cycles, and power came to 34.4 mW, of which
26.7 mW are the SRAMs' Liberty figures, so power and drop are estimates.

2. Static drop
==============

The drop map of ``ir/VDD.voltage.csv`` in 10 um squares was below 2 mV over
most of the slice and reached 4 to 6 mV only in the top rows of the way
channels. The worst instances were the SRAM clock buffers and the fillers
beside them, at the far end of their rows from the M5 strap::

  clkbuf_sram_73043 VDD M1 159.1380 95.8500 0.694331
  clkbuf_sram_13037 VDD M1 18.9000 95.8500 0.694666
  clkbuf_sram_63042 VDD M1 123.3360 95.8500 0.694914

A way channel row is 5.4 um long, as was the M5 pitch, so each row met one
M2 to M5 stack, at one end, and its current ran the whole length of the
0.018 um rails. The M5 straps were set to 2.7 um, half the M6 pitch
(commit 3f7273a), which gives every channel row a stack within 2.7 um of
each cell. The following table gives the run of that commit, checked with
``--only slack,electrical,clocks,power,ir``.

==================  ==========  ==========
Figure              3decca1     3f7273a
==================  ==========  ==========
Drop, VDD           0.810%      0.427%
Worst drop          5.67 mV     2.99 mV
Power               34.4 mW     34.3 mW
Setup slack, SS     +36.4 ps    +21.7 ps
Hold slack, FF      +10.5 ps    +10.4 ps
==================  ==========  ==========

3. Mutants
==========

Nine of the 30 mutants survived the slice testbench, among them stuck and
inverted terms of the pseudo-LRU load in ``rtl/fmc_slice_plru.sv`` line 32,
the forwarding compares in ``rtl/fmc_slice_update.sv`` lines 106 and 107,
and the scan enable of a clock gate. The mutants are made in the RTL and
caught or missed by the testbench, so the miss does not depend on the
layout. The survivors are listed in the run's ``mutants/mutants.csv``.

4. Not checked
==============

The layout of 3f7273a was not given a whole sign-off. It routed at 55.3%,
below the floorplan's window, and the outline was derived again before the
next whole run.
