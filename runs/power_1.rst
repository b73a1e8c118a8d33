=====================================
Power and drop on the top workload
=====================================

1. Run
======

``make power-report`` was run with the scripts of commit ``c355a92`` on the
routed top of commit ``733de73`` and the routed slice of commit
``f137cb8``, from the outputs of their whole sign-off runs (the top's of
``runs/fmc_top_signoff_3.rst``), with ``POWER_TOP``, ``POWER_SLICE`` and the
two commit variables set to them. The workload run took 78 s in the simulator
with the dump read through a pipe, each slice's power and drop about one
minute, and the top's 3 min 20 s. ``make test-power-report`` passed after it. A second run from an empty
folder at commit ``053816f``, whose scripts are those of ``c355a92``, took
11 minutes and gave the same activity tables and summary byte for byte.

The workload ran on both routed netlists and passed::

  FIGURE desc_per_kcycle 1000
  POWER window 20000 cycles from 2351.825 to 20151.825 ns
  BENCH PASS

The top's power report at TT and its drop were::

  Clock                9.375664e-04 1.207787e-03 2.266555e-07 2.145580e-03  13.9%
  Macro                6.080956e-03 0.000000e+00 2.578000e-04 6.338756e-03  41.0%
  Total                1.167526e-02 3.473274e-03 2.941717e-04 1.544271e-02 100.0%
  Worstcase IR drop: 9.41e-03 V
  Percentage drop  : 1.34 %

2. Cause and fix
================

A first run started every flop from the unknown state. In ``u_slice0``
1,617 nets stayed unknown for part of the window, behind data registers
that the workload loads late (such as the carried key of a pair), and lost
their toggles. The power models now start every scan flop from a random state,
as a chip does after power-up. No net of either level is unknown in the
window since, and the slice toggles rose by 6.6%.

3. Results
==========

The following table sets the whole sign-off runs, the first run and this
run side by side. Sign-off counts each slice with its own run at 496
updates per 1,000 cycles, where the top workload gives each slice about
250. The sign-off top power less its four slices is the top's own.

==================================  ===========  ===========  =============
Figure                              Sign-off     First run    This run
==================================  ===========  ===========  =============
Top own power, mW                   15.2         15.438       15.443
Slice power, mW                     34.2         32.252       32.018-32.346
Whole power, mW                     152.0        --           144.089
Toggles of ``u_slice0`` in window   --           39.26 M      41.84 M
Top drop, VDD and VSS               1.44, 1.27%  1.34, 1.19%  1.34, 1.20%
Slice drop, VDD and VSS             0.40, 0.37%  0.41, 0.37%  0.41, 0.37%
Summed drop, VDD and VSS            1.84, 1.64%  --           1.75, 1.57%
==================================  ===========  ===========  =============

The first run's top drop was solved with 32 mW for every slice, and its
slice figures are of ``u_slice0`` alone. The full tables are in
``doc/power.rst``.

4. Open points
==============

Glitch power, dynamic drop and current density were not analysed. The
SRAMs have a typical view only, so every figure with them is an estimate,
also at SS. The run clocks at 890 ps, because the simulator rounds the
half period, so densities are 0.11% low. The slice view was not loaded at
the top, so the top nets driven by slice outputs took an ideal slew.
