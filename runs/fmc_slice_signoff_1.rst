=============================
Slice first whole sign-off
=============================

1. Run
======

The slice of commit d51ed22 was routed with ``make slice-final`` in a clean
worktree (1 min 32 s, no router violation) and given the whole sign-off,
``signoff run signoff/fmc_slice.toml -j 6`` (6 min 44 s). The verdict was
SIGNOFF FAIL, with 16 checks passed. The failing items are listed below.

==============  =========================================================
Check           Finding
==============  =========================================================
slack           hold/func/FF and hold/shift/FF -4.1 ps, one endpoint:
                ``u_update.wb_record_q[2]`` to way 0 record bank ``wd_in[2]``
clocks          slew/func/TT and slew/shift/TT 86.9 ps against 60 ps,
                68 of 4,954 register clock pins
structure       constant outputs ``evt_data[243]``, ``[244]``, ``[253]``,
                ``[254]``
design, bench,  no file ``tb/fmc_slice_tb.sv`` at that commit
coverage,
mutants,
gatesim,
power, ir
goals           no ``bench_updates_per_kcycle`` without a bench run
record          ``runs/signoff.csv`` had no row for the slice
==============  =========================================================

Setup passed with +76.5 ps at SS, and placement, grid, routing, drc, lvs,
equiv, rtl, electrical, parasitics, sdc, constrained and exceptions passed.

2. Clock slew and SRAM hold
===========================

Both timing misses had one cause. The 68 slow clock pins all lay on the
four leaves that had taken the SRAM clock pins. A leaf then stretched over
the full 84 um height of its banks, and the way 0 pair hung on a leaf whose
driver stood 33 um from their pins. The hold report at FF reads::

      16   62.5779    0.0432    0.0363    0.1851 ^ clkbuf_leaf_51_clk/Y (BUFx12_ASAP7_75t_R)
                      0.0716    0.0293    0.2143 ^ g_way[0].u_way.u_record_bank.u_ram/clk (fakeram_256x128)
                                0.0500    0.2682   library hold time
                                         -0.0041   slack (VIOLATED)

The SRAM took its clock 29 ps after the leaf buffer, which its 50 ps hold
requirement then had to cover. Each SRAM now gets a BUFx12 of its own
beside its clock pin, fed from the net that drives the nearest register
leaf (commit 3c35805). The SRAMs are then clocked at the registers' level
and the leaves keep their slew. The following table compares the two
layouts (``--only slack,electrical,clocks`` on the second, whose clock skew
was 28.5 ps and port skew 17.4 ps).

=====================================  ========  ========
Figure                                 d51ed22   3c35805
=====================================  ========  ========
Setup slack, SS                        +76.5 ps  +57.7 ps
Hold slack, FF                         -4.1 ps   +2.1 ps
Worst register clock slew, TT          86.9 ps   23.5 ps
Register clock pins over 60 ps         68        0
=====================================  ========  ========

3. Constant outputs
===================

The four bits are zero in every word that a slice sends: the slice field
``[244:243]`` is filled in at the top, ``[253]`` is reserved and ``[254]``
is the low bit of the kind, which is 0 for records and 2 for the flush
marker. They are listed under ``[[allow]]`` with that reason (commit
ae8679b).

4. Not checked
==============

The bench-based checks and the power and drop analysis could not run on
this commit, since its slice testbench was not yet in the repository.
