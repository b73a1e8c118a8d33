====================================
Top port buffers after the repair
====================================

1. Cause
========

The third whole sign-off of the top (``fmc_top_signoff_2.rst``, commit
``d053a97``) failed only on the export ready input::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: exp_ready
  fail hold/func/SS: -0.006686 ns (at least 0), exp_ready to u_export.exp_data[231]$_DFFE_PP_/D

The database of each stage shows how the buffer went. After placement
``exp_ready`` drove its input buffer alone. After the clock tree it drove a
hold buffer alone, and after global routing the repair had also joined the
OR2 ``_18067_`` of the export logic to the port net. The flow files had not
changed since the top's run at ``012adac``, where the port kept its buffer,
so the new slice views changed only what the repair chose to do.

2. Fixes
========

Each fix is a step of the clock-tree hook ``flow/top/cts_balance.tcl``,
judged with ``signoff run signoff/fmc_top.toml --only
slack,electrical,clocks`` on a clean build of its commit.

=========  ===============================================  ==========  =====  =====  ====================
Commit     Change                                           port        Setup  Hold   Result
                                                            buffers     (ps)   (ps)
=========  ===============================================  ==========  =====  =====  ====================
d053a97    none (whole run)                                 exp_ready   +45.0  -6.7   slack, electrical
8cd8275    port nets held after the repair                  scan_out 8  +24.1  +8.4   electrical
0fa80c9    port nets and the cells on them held             scan_out 8  +27.8  +6.3   electrical
733de73    own buffer for an output sharing a logic net     none        +20.5  +4.3   pass
=========  ===============================================  ==========  =====  =====  ====================

Holding the port nets kept ``exp_ready`` behind its buffer. It also showed
that ``scan_out[8]`` never had a buffer of its own: the scan stitch hangs
the port of a top chain on the last flop's net, which at ``d053a97`` feeds
an inverter of the export logic as well, and a slew repair buffer had
happened to stand on that net before. The hook now gives every output
port that shares its driver's net with logic a BUFx2 of its own before the
repair (``scan_out[8]`` and ``scan_out[9]`` in this build), and holds the
port nets and their cells after it. Setup and hold in the table are the worst
over the modes and corners of each run.

3. Not checked
==============

The three fixed builds were judged by slack, electrical and clocks only.
The whole sign-off of ``733de73`` is recorded in its own record if it
finished.
