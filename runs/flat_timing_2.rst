===========================
Flat timing of the last top
===========================

1. Run
======

The routed top of commit ``733de73`` (final netlist and parasitics of its
whole sign-off) and the slice of commit ``f137cb8`` were timed flat with
``make flat-timing``, as in ``flat_timing_1.rst``. The run took about two
minutes.

2. Results
==========

Setup met in every mode and corner. Hold missed at FF by 3.45 ps in both
modes. The following table gives the worst slack in ps.

=======  =====  ======  =========  =========  ========  ========
Context  Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  =====  ======  =========  =========  ========  ========
flat     func   SS      28.92      0.00       3.81      0.00
flat     func   FF      205.36     0.00       -3.45     -6.99
flat     shift  SS      5616.79    0.00       2.53      0.00
flat     shift  FF      5788.19    0.00       -3.40     -6.83
slice    func   SS      48.72      0.00       17.28     0.00
slice    func   FF      288.31     0.00       10.32     0.00
=======  =====  ======  =========  =========  ========  ========

The three failing endpoints are export registers of the top, all from the
``exp_ready`` input::

  u_export.output_taken$_SDFF_PP0_/D   -3.5 (VIOLATED)
  u_export.skid_valid$_SDFF_PP0_/D     -1.8 (VIOLATED)
  u_export.exp_data[60]$_DFFE_PP_/D    -1.7 (VIOLATED)

3. Diagnosis
============

The top's own sign-off of the same layout passes hold at FF (+4.3 ps in its
slack run). The port delay is counted from the mean clock arrival at the
registers. In the flat design that mean takes in the slice registers as
well, which sit about 24 to 30 ps before the top's port registers at SS
(the clock table of the run), so the flat run places the ``exp_ready``
launch at 312.8 ps at FF, earlier than the top alone does, and the short
path through one port buffer and two repair buffers falls 3.5 ps short.
The slack of every slice port is positive in all four instances.

4. Not done
===========

The miss is listed in ``signoff/pending`` under ``flat_timing``. A hold
buffer on the ``exp_ready`` paths, or a clock tree that lands the slice
registers on the top's mean, would close it. Neither was tried.
